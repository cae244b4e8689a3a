# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 41,500 standard cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of the fourth full pass: the four map
banks in the west and centre with the lookup channel between them, the FIFO
and table SRAMs on the north row, the hit store in the south-east, and the
TopMetal1 and TopMetal2 grid over the whole core.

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

Not signed off. The fourth full pass rebuilt the design from synthesis with
the merge and table queue reworks, a core sized for 53% routed utilization,
the repair after routing as an ECO and fill strips, through to a sealed and
filled GDS (runs/fourth_pass.rst). Sign-off ran on it only for slack, clocks
and electrical so far; the complete run, `make signoff
SIGNOFF_FLAGS=--record`, has not yet run on this pass. The figures below name
their pass: the fourth pass's come from the flow at commit 6fc04db (RTL a5b25b7, fill 79c6b08) and
from the partial sign-off run, the rest from the complete run of the third
pass (RTL ae63409, flow 4ecf168) until the fourth pass's complete run
replaces them.

RTL changes after the freeze at ae63409, each for a setup report: the
one-cycle merge (df0a28f, fa28363) for the third pass's -0.289 ns, and the
table queue's head register (a5b25b7) for -1.134 ns at global routing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | bench, `+test=workload`, fourth pass RTL |
| Bench runs | all pass | 16 of 16 items, 12 runs | `make bench`, fourth pass RTL (a5b25b7) |
| Mutants, all modules and control logic | at least 26 of 30, 14 of 20 | 2 of 2 items pass | `make mutants`, RTL of fa28363 |
| Coverage, lines and branches | 90% each | 11 of 11 items, eight listed exclusions | sign-off `--only coverage`, RTL of fa28363 |
| Gate simulation, equivalence | all pass | 24 of 24 and 6 of 6 | sign-off, placed netlist of fa28363 |
| Final netlist against the RTL | every register and SRAM input proved | 6 of 6 items | third full pass; not yet run on the fourth |
| Cells | about 31,000 | 41,526 at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | -0.0054 ns, at the `irq` output only; every register path met, the merge path at +0.658 ns (open) | sign-off `--only slack,clocks,electrical`, fourth pass |
| Hold, every mode and corner | no negative slack | met, worst +0.059 ns | sign-off `--only slack,clocks,electrical`, fourth pass |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 | sign-off electrical, fourth pass |
| Clock pin slew, port skew | at most 150 ps, 0.5 ns | met, 21 of 21 | sign-off clocks, fourth pass |
| IR drop | 1.6% at the workload's power | 0.333% (4.0 mV on VSS) | third full pass |
| Current density | 56% of the LEF limit | 16.5% worst | `make current-density`, third full pass |
| Utilization, routed | 52.5% to 53.5% | 52.95% | `make utilization`, fourth pass |
| Die area | 10.60 to 10.95 mm2 | 10.82 mm2 (3,289.44 um square) | floorplan, fourth pass |
| Scan chains | eight, within one flop | 745 x 6 and 744 x 2 | `make check-floorplan`, fourth pass |
| LVS | clean | clean, 29 of 29 items | third full pass |
| DRC | clean | third pass: 4 density markers; with the fill strips, 0 on the third pass's layout | drc group alone on the third pass's layout, fill of 79c6b08 |

### Closed

- Specification, interface, review table, reference model and its cases.
- Complete RTL at full size, the testbench with twelve runs, coverage.
- Mutants: 26 of 30 over all modules and the control draw above its bar.
- `N_CLUSTERS` set to 48 from the measured count and the workload's
  throughput.
- Constraints for the func, bist and shift modes.
- The flow from RTL to a sealed and filled GDS, with scan stitching into
  eight balanced chains, the clock tree with the forwarded clock outside it,
  routing without overflow or router violations, the repair after routing as
  an ECO that keeps every wire it does not change, seal ring and fill.
- The merge path: +0.658 ns at sign-off on the fourth pass, against -0.289
  ns on the third.
- The core sized for 53% routed utilization, inside the die area goal.
- Metal2 and Metal3 fill strips for the dense logic.
- Hand-off views with read-back (`make views`), the integration guide
  (doc/integration.rst), the generated pad table (doc/pad_list.rst) and the
  grid report (`make grid-report`).
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`.

### Open

- The complete sign-off run on the fourth pass, and the release from a fresh
  clone.
- Setup at the `irq` output by 0.0054 ns (signoff/pending). Its register
  sits 1,031 um from the pad, and the 4 ns board budget leaves no room for
  the wire.
- The Metal2 and Metal3 density of the fourth pass's GDS, and LVS, IR drop
  and the RTL comparison on it, wait for the complete sign-off run.
- The RTL comparison's 'tool:' row stays until a whole run passes it on the
  fourth pass. The routing check counts the TopMetal2 bond pads against the
  top signal layer ('tool:' row); `make signal-layers` stands in.
- The sign-off bench builds without Verilator's `--assert`, so the RTL
  assertions are evaluated only by a separate run (doc/verification.rst).
- The fill strips are not in the extracted parasitics, and the kit's rule
  file gives 2.0 um as the minimum fill width where its extra deck and fill
  macro use 1.0 um (doc/floorplan.rst).
- The cell count is 34% above the planned 31,000.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with the Debian package `python3-matplotlib` (for the current density
maps), the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed
off. The routing check of `signoff` counts the chip's bond pads against the
top signal layer, so `make signal-layers` checks the signal wires themselves
(listed in signoff/pending).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, then the bench with coverage and mutants beside the flow through placement, the floorplan check on the placed design and on a broken one, and the early sign-off |
| `make cases` | regenerate the bench cases from the reference model |
| `make bench` | run the testbench on the RTL |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make detail-route`, `make route`, `make final`, `make gds` | flow stages, each saving its database under `build/flow`; `make route` adds the repair on extracted wires after `detail-route` |
| `make gds-finish` | the sign-off GDS with the kit's seal ring and fill |
| `make timing`, `make count`, `make image`, `make image-routed` | placed timing report, cells per unit, layout pictures |
| `make signoff` | the whole flow, the sign-off run, the RTL comparison on its own and the own checks |
| `make signoff-rtl` | the RTL comparison alone on the final netlist (`signoff/hitclust_rtl.toml`) |
| `make views`, `make views-bad` | hand-off views in `build/views`, read back; the read-back rejecting broken views |
| `make pad-list-doc`, `make grid-report` | the pad table and the grid report from the final database |

Build results go to `build/`, which you can make a link to a larger disk. A
stage reruns when the content of its inputs changes.
