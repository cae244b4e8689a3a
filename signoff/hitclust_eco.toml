# Sign-off of a metal-only fix
#
# The fix's results are a variant of their own, and the start is the released
# build's final database as make eco-base rebuilds it from the release tag:
#   signoff run signoff/hitclust_eco.toml -D results=build/flow/results/ihp-sg13g2/hitclust/VARIANT
# A start kept elsewhere is named with -D base=FOLDER.
include = ["signoff/hitclust.toml"]

# The fix is the same chip on the same die and pads, so it runs under the
# chip's name and the chip's rows in signoff/pending apply to it
name = "hitclust"

[vars]
base = "build/eco_base/build/flow/results/ihp-sg13g2/hitclust/base"

# The logic and the netlist change by design, so logic, netlist and placement
# are not kept. The keeps are what the masks and the package need:
# - base_layers: every cell, fill cells included, keeps its master and place,
#   so that the release's front-end masks and Metal1 inside the cells serve
# - ports, pins, pin_order and outline: the die, pad ring and bond pads stay,
#   so the package and the board do not change
# - clock_tree: a revision step or a fix in spare gates leaves the tree's
#   cells, places and sinks. A fix that clocks a spare flop adds a sink and
#   lists that flop under except.
# The layers above Metal5 carry only the supply grid and the pad straps, since
# signal routing ends at Metal5, so their wires and vias must not change.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix rewires spare cells and the revision tie pairs on the released base layers, die and pads"
