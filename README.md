# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 41,500 standard cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of the eleventh full pass, release 1.1
(`make image-routed`): the four map banks in the west and centre with the
lookup channel between them, the FIFO and table SRAMs on the north row, the
hit store in the south-east, and the TopMetal1 and TopMetal2 grid over the
whole core. Release 1.2 changes only metal near the SPI registers, which
runs/release_1_2_fix.png shows with its spare cells and nets highlighted
(`make image-release-1-2`). runs/spares.png shows release 1.1's spare cell
groups.

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | function, pipeline, hazards, resets, BIST, test, clock tree, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | pins, link protocols, SPI and registers |
| [doc/floorplan.rst](doc/floorplan.rst) | die, pads, macros, power grid, seal ring and fill |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and covering tests |
| [doc/verification.rst](doc/verification.rst) | scan shift and four-state reset simulations of the netlist |
| [doc/physical_checks.rst](doc/physical_checks.rst) | utilization, current density, pad list and signal layer checks |
| [doc/integration.rst](doc/integration.rst) | board integration: pads, supplies, clocks, reset, SPI, BIST, scan, views |
| [doc/pad_list.rst](doc/pad_list.rst) | generated pad table |
| [runs/](runs/README.rst) | run table and run records |

## Status

Release 1.2 is commit 583ef16; release 1.1 was bda01e1, release 1.0.1
91d325a and release 1.0 a8d027c (flow/releases.tsv names them by commit).
Release 1.2 is release 1.1's base layers with new metal: `CLUSTER_COUNT`
saturates at 0xFFFF and `REVISION` reads 0x0102. It is not signed off: its
recorded sign-off run ends SIGNOFF OPEN with 30 checks passed and one open,
the routing check, whose only miss is the 66 bond pads on TopMetal2 ('tool:'
row in signoff/pending, tried again with signoff 1.6d). It was built in one
straight build of 583ef16 from a fresh clone with an empty `build/`: `make
eco-base` (release 1.1 rebuilt, equal to its digest on all 57 layers), the
fix, its sign-off with `--record` (which renewed runs/signoff.csv), the own
checks on the fix, the release run, `make views` and `make views-bad`
(runs/release_1_2.rst). Three steps of that build failed on the project's own
scripts and were run again on its results after their fixes: the spare cell
check (used spares, 0e2060a), the views (the fix's report lists two final
databases) and the mask check's bad input (a missing make variable). Every figure below comes from that build unless its
row names another. No full-layer build of main's RTL has been signed off
since the change.

The fix builds the saturation from 18 spare cells and the counter flops'
open inverted outputs, and moves two `REVISION` bits to the other cell of
their pairs. It adds, removes, resizes and moves no cell. It changes ten GDS
layers (Metal1 to Metal4, Via1 to Via3 and the fill on Metal2 to Metal4),
and the router changed the shapes of four untouched nets beside it.

RTL changes after the freeze at ae63409: the one-cycle merge (df0a28f,
fa28363) and the table queue's head register (a5b25b7), each for a setup
report; the `REVISION` register (4049cb6), so that a metal change can step
the revision; `CLUSTER_COUNT` saturating (d540434), because the firmware
reads 0xFFFF as "at least this many" for every counter.

| Target | Limit | Measured (release 1.2, straight build of 583ef16) | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | sign-off bench, `+test=workload` |
| Bench runs | all pass | 16 of 16 items, 12 runs, the `spi` run ending with 65,540 clusters and `CLUSTER_COUNT` held at 0xFFFF | sign-off bench |
| RTL assertions | none fires, bad copies rejected | 12 of 12 runs with `--assert`, no assertion fired; `a_head_op` and `a_map_write_latency` each stopped their broken copy (CI on main) | `make bench-assert`, `make bench-assert-bad` |
| `CLUSTER_COUNT` saturating | a wrapping counter is caught | the planted `cluster_count_wraps` fault fails the `spi` run (`CLUSTER_COUNT after 65540 clusters reads 0004`) | sign-off faults |
| Mutants, all modules and control logic | at least 85% and 70% | 27 of 30 (90%), 20 of 20 (100%) | sign-off mutants |
| Coverage, lines and branches | 90% each | 100% and 100% (1,229 and 507), six listed exclusions | sign-off coverage |
| Gate simulation, synthesized and final netlists | all pass | 24 of 24 items: 12 tests on each netlist, four seeds each, the saturation phases and `REVISION` 0x0102 on the fix's final netlist | sign-off gatesim |
| BIST on the final netlist | every macro passes | `BIST_DONE` 23,056 cycles after `BIST_START`, the bench's BIST checks pass | sign-off gatesim, `+test=bist` |
| Scan shift through every chain, final netlist | all eight chains | 750 x 5 and 749 x 3 flops (5,997), every bit correct | `make release-1-2-own` (scan-shift) |
| Equivalence, final netlist against main's RTL | every register and SRAM input proved | equiv 6 of 6 (against main's RTL synthesised), rtl 6 of 6, 5,997 registers | sign-off equiv and rtl |
| Metal-only fix | no cell added, removed, resized or moved; base layers and unchanged layers as released | `[frozen]` 12 of 12: base_layers, ports, pins, pin order, outline, clock tree, Cont, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2; figures cells_added=4 cells_removed=4 (tie cells whose outputs were connected or left open) nets_rerouted=185, as the stage printed | sign-off frozen, `make metal-eco` |
| Base equal to release 1.1 | every layer of the sealed GDS | 57 of 57 layers, top cell and die equal to the release's digest | `make eco-base`, `make eco-base-digest-bad` |
| Cells | about 31,000 | 41,643 logic cells at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | +0.3033 ns (`irq` output, as in release 1.1); typical +2.3686, fast +2.8926 | sign-off slack |
| Setup with the GDS's fill, every mode and corner | no negative slack; +0.10 ns target at the slow corner | +0.1544 ns (func and bist, slow corner; fill grounded), 0.1546 on release 1.1; typical +2.3379, fast +2.8707; shift +1.3981 at the slow corner | `make release-1-2-own` (timing-fill) |
| SPI inputs from the falling edge of `spi_sclk` | no negative slack | setup +7.13 ns (slow), +8.64 ns (fast) | runs/release_1_0_1.rst |
| Hold and removal, every mode and corner | no negative slack | hold +0.0498 ns (fast corner), +0.0534 ns with fill; removal in shift mode +0.5596 ns | sign-off slack, `make timing-fill` |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 | sign-off electrical |
| Clock pin slew, port skew | at most 150 ps, 0.5 ns | 89.15 ps, 0.350 ns; 21 of 21 | sign-off clocks |
| IR drop | 1.6% at the workload's power | 0.3125% (3.75 mV, VSS), 0.297% VDD | sign-off ir |
| Current density | 56% of the LEF limit | 17.74% worst (VSS, Metal5) at the workload, 22.17% at 1.25 times the power, as in release 1.1 | `make current-density`, runs/grid.rst |
| Power, workload, typical corner | no limit set | 142.7 mW (81.94 mW in the pads) | sign-off power |
| Utilization, routed | 52.5% to 53.5% | 53.06% | `make utilization` |
| Die area | 10.60 to 10.95 mm2 | 10.84 mm2 (3,292.38 um square) | sign-off goals |
| LVS | clean | clean, 29 of 29 items | sign-off lvs |
| DRC | clean | clean, 591 rules and density, no marker | sign-off drc |
| Signal routing | clean, signal wires on Metal1 to Metal5 | 0 opens, shorts and router violations; the 66 signal bond pads on TopMetal2 (tool row) | sign-off routing, `make signal-layers` |
| Spare cells | at least 1% of the cells, every point within 200 um of a group | release 1.1: 1,921 in 113 groups, 1,356 logic (2.32% of 58,495), largest distance 168.1 um; release 1.2 uses 16 logic spares and 2 tie-highs (groups 28, 29, 40), leaving 1,340 logic spares; every point still within 168.1 um of a group | `make spare-cells` (with `SPARE_USED` on the fix), `make eco-spares` |
| `REVISION` | read back on the RTL and the final netlist, from tie pairs found by name | 0x0102 from 16 pairs side by side; read in the bench and in the gate simulation of the fix's final netlist | `make revision-pairs`, sign-off bench and gatesim |
| BIST fault runs | every macro kind, both FIFO ports, every byte lane flagged | 10 of 10: `BIST_FAIL` holds the faulty macro's bit alone, `STATUS` pass bit 0, the core clusters after; RTL and both netlists | sign-off bench and gatesim, `+test=bist` |
| Metal-only rehearsal, new stage | `[frozen]` passes | 0x0101 to 0x0102 on the release build: frozen 10 of 10, equiv, rtl, structure, antenna pass; 7 GDS layers changed (13 before), 1 untouched net rewired (34 before) | `make eco-rehearsal` |
| Hand-off views | every view read back | all read back from the fix; timed netlist equal to sign-off at all three corners (0.3033, 2.3686, 2.8926 ns); every broken view rejected | `make release-1-2-views` |

### Closed

- Specification, interface, review table, reference model and its cases.
- Complete RTL at full size, the testbench with twelve runs, coverage.
- Mutants: 26 of 30 over all modules and 19 of 20 in the control logic in
  release 1.0.1; on main 27 of 30 and 20 of 20, with mutants 7 and 93 caught
  by the BIST fault runs. The survivors are listed with their reasons
  (doc/verification.rst).
- BIST fault runs: a stuck-at bit planted in one macro's read data during
  BIST, on every macro kind, both ports of both FIFO macros and every byte
  lane of a 32-bit word, flagged in `BIST_FAIL` for that macro alone.
- Spare cells and the `REVISION` tie pairs in the flow, with their checks
  (`make spare-cells`, `spare-stages`, `revision-pairs`) and bad inputs, and
  the metal-only ECO stage (`make metal-eco`, doc/integration.rst).
- The RTL assertions in every CI and sign-off run (`make bench-assert`).
- `N_CLUSTERS` set to 48 from the measured count and the workload's
  throughput.
- Constraints for the func, bist and shift modes, with the SPI inputs timed
  from the falling edge of `spi_sclk` as a mode 0 master drives them.
- The flow from RTL to a sealed and filled GDS, with scan stitching into
  eight balanced chains, the clock tree with the forwarded clock outside it,
  routing without overflow or router violations, three rounds of repair after
  routing and an ECO for the SPI input's shift-mode hold, each keeping every
  wire it does not change, seal ring and fill.
- Setup, hold and removal in every mode and corner at sign-off, and again
  with the sealed GDS's metal fill (`make timing-fill`), which keeps away from
  the wires of timing-critical nets.
- The core sized for 53% routed utilization, inside the die area goal.
- DRC clean, with fill strips on Metal2 to Metal4 for the dense logic and on
  Metal5 in its thin windows; LVS clean.
- The comparison of the final netlist with the RTL in the whole sign-off run.
- Hand-off views with read-back (`make views`), the integration guide
  (doc/integration.rst), the generated pad table (doc/pad_list.rst) and the
  grid report and maps (runs/grid.rst, runs/maps, `make grid-report`); the
  pad table from release 1.1, the views, grid report and maps from release
  1.2.
- A rebuild from a fresh clone with an empty `build/` and the release run
  (runs/release_1_1.rst, runs/release_1_2.rst).
- Release 1.2 in metal only on release 1.1's rebuilt base: `CLUSTER_COUNT`
  saturating from 18 spare cells, `REVISION` 0x0102, `[frozen]` passing on
  the base layers and six unchanged layers, equivalence and the RTL
  comparison against main's RTL, the saturation phases on the RTL and the
  fix's final netlist, and a planted wrapping fault caught by the bench.
- Releases named by commit (flow/releases.tsv) and a layer digest of release
  1.1's sealed GDS that `make eco-base` checks, with its bad input.
- The ECO stage keeps untouched wires: the clock roots' markers that made
  the router rewire 34 nets are explained and avoided, fill is made again
  only near changed wires, and the stage's figures equal `[frozen]`'s
  (`cells_added`, `cells_removed`: tie cells joining or leaving the netlist).
- A check of every listed tool before `make signoff`, `make views` and `make
  ci` start (`make tools`).
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`.

### Open

- The routing check counts the TopMetal2 bond pads against the top signal
  layer ('tool:' row, tried again on release 1.2 with signoff 1.6d); `make
  signal-layers` stands in. Because of this row the release bars
  (`--release`) end SIGNOFF FAIL (runs/release_1_2.rst).
- Metal5 is not in the fix's `[frozen]` layers. Its masks are the release's,
  but the router writes the clock roots' wires again once their non-default
  rule is lifted for the route, and three of their Metal5 wires differ in the
  database while their shapes don't.
- The fix changes Metal4 and Via3 (four short hops of new nets and the event
  net's old wire), because the detailed router can't be held below Metal5
  on a routed database (DRT-0155).
- Three quads of the fix's detect take their inputs from another spare
  group, up to 481 um away.
- Release fill that the fix's critical-net list would keep away stays where
  it was outside the refill windows (1,266 shapes on Metal2 to Metal4).
- No full-layer build of main's RTL has been signed off since the change;
  CI runs main's flow through placement.
- Paths from the SPI flops into flops on hl_clk through logic, and into the
  synchronizers' first stages, are timed in shift mode by sign-off only; no
  flow repair sees them, and the flow delays only the direct ones.
- Fill is timed as grounded, the pessimistic bound. Sign-off's own extraction
  does not see the fill.
- The kit's rule file gives 2.0 um as the minimum fill width where its extra
  deck and fill macro use 1.0 um (doc/floorplan.rst).
- The cell count is 34% above the planned 31,000.
- Two sign-off runs side by side run out of memory on a 47 GB machine (28.3
  GB for one run).

## Using the repository

You need these tools; the versions are the ones the figures below were made with.

| Tool | Version | Used for |
|---|---|---|
| OpenROAD | 26Q2 | floorplan to final database, own physical checks, views |
| OpenROAD-flow-scripts, in `$FLOW_HOME` | as installed with OpenROAD 26Q2 | the flow stages and their hooks |
| Yosys, with `read_slang` built in | 0.69 | synthesis |
| Verilator | 5.046 | the testbench, coverage, mutants and the scan shift simulation of the netlist |
| Icarus Verilog | 13.0 | four-state reset simulation of the netlist |
| KLayout, with its Python module | 0.30.8 | seal ring, fill, GDS read-back |
| Python 3 | 3.11 (`python3`) and 3.13 (`/usr/bin/python3`) | reference model, cases, own checks |
| Debian package `python3-matplotlib` | 3.10.1 | current density maps (`/usr/bin/python3`) |
| PyYAML, in `$PYTHON_EXE` | 6.0.4 | the flow's default settings (where `PYTHON_EXE` is unset, `/usr/bin/python3` with the Debian package `python3-yaml`) |
| IHP SG13G2 PDK, in `$PDK_ROOT` | 0.3.0 | cells, SRAMs, pads, seal ring and fill rules, decks |
| `signoff` | 1.6d | the project's sign-off |

Only `SIGNOFF PASS` from `signoff` counts as signed off. Its routing check
counts the chip's bond pads against the top signal layer, so `make
signal-layers` checks the signal wires themselves (listed in
signoff/pending).

| Command | What it does |
|---|---|
| `make ci` | the test command: tool check, model self-test and case check, then the bench with coverage and mutants, the flow through placement with the floorplan check on the placed design and on a broken one and the early sign-off, and the assertion run with its bad inputs, side by side |
| `make tools`, `make tools-bad` | check every tool, Python module and kit file that this table lists; the check rejecting broken set-ups |
| `make bench-assert`, `make bench-assert-bad` | the testbench with Verilator's `--assert`, every run; two broken RTL copies that an assertion must stop |
| `make cases` | regenerate the bench cases from the reference model |
| `make bench` | run the testbench on the RTL |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make detail-route`, `make route`, `make final`, `make gds` | flow stages, each saving its database under `build/flow`; `make route` adds the repair on extracted wires after `detail-route` |
| `make gds-finish` | the sign-off GDS with the kit's seal ring and fill, kept away from the wires of timing-critical nets |
| `make timing-fill`, `make timing-fill-bad` | timing of every mode at the slow, typical and fast corners with the sealed GDS's fill; the check rejecting a short fill list and a negative slack |
| `make find-path` | setup slack from the find path's source registers, without and with fill, after `make timing-fill` |
| `make spare-cells`, `make spare-stages`, `make revision-pairs` (each with `-bad`) | spare cells per type and their largest distance, spares unchanged from stage to stage, the `REVISION` tie pairs; each check rejecting a broken copy |
| `make metal-eco`, `make eco-base`, `make eco-base-digest-bad`, `make eco-rehearsal`, `make eco-rehearsal-bad` | a metal-only fix on a released layout (doc/integration.rst); the release rebuilt from its commit and checked against its GDS digest; the digest check rejecting a changed GDS; the rehearsal of a `REVISION` step and of a fix that adds a cell |
| `make eco-wires`, `make eco-spares`, `make eco-masks-bad` | a fix's nets whose shapes differ from the release's; the spare cells it uses; the mask comparison rejecting a moved cell |
| `make release-1-2-fix`, `make release-1-2-signoff`, `make release-1-2-own`, `make release-1-2-views`, `make image-release-1-2` | release 1.2's fix on the rebuilt base, its sign-off (`SIGNOFF_FLAGS=--record` or `--release`), the own checks, the hand-off views and its picture |
| `make image-spares` | layout picture with the spare groups highlighted |
| `make timing`, `make count`, `make image`, `make image-routed` | placed timing report, cells per unit, layout pictures |
| `make signoff` | the tool check, the whole flow, the sign-off run, the RTL comparison on its own and the own checks, timing with fill and the assertion run among them |
| `make signoff-rtl` | the RTL comparison alone on the final netlist (`signoff/hitclust_rtl.toml`) |
| `make views`, `make views-bad` | hand-off views in `build/views`, read back; the read-back rejecting broken views |
| `make pad-list-doc`, `make grid-report` | the pad table and the grid report from the final database |

Build results go to `build/`, which you can make a link to a larger disk. A
stage reruns when the content of its inputs changes.
