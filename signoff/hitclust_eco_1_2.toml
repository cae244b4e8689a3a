# Release 1.2 sign-off
#
# Release 1.2 is release 1.1's base layers with new metal: CLUSTER_COUNT
# saturates and REVISION reads 0x0102. The results are the fix's own variant,
# and the start is release 1.1's final database as make eco-base rebuilds it:
#   signoff run signoff/hitclust_eco_1_2.toml -D results=build/flow/results/ihp-sg13g2/hitclust/rel12
include = ["signoff/hitclust.toml"]

# Same chip, die and pads, so the chip's name and pending rows apply
name = "hitclust"

[vars]
base = "build/eco_base/build/flow/results/ihp-sg13g2/hitclust/base"

# The logic and netlist change by design. The keeps are the base layers, the
# die, the pads and the clock tree, and every routing and cut layer that the
# fix leaves as released. Metal5's masks are the release's too, but the
# router writes the clock roots' wires again once their non-default rule is
# lifted for the route, so three of their Metal5 wires differ in the database
# while their shapes don't.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 rewires spare cells near CLUSTER_COUNT and two REVISION tie pairs on release 1.1's base layers, die and pads"
