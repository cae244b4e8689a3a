# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 41,500 standard cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of the third full pass: the four map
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
| [runs/](runs/README.rst) | run table and run records |

## Status

Not signed off. The design has been built three times through every stage
to a sealed and filled GDS. The third full pass (runs/third_pass.rst) was
judged by `make signoff SIGNOFF_FLAGS=--record THREADS=14`, a complete
sign-off run of every group in every mode and corner, which ended
`SIGNOFF OPEN` with three groups open: setup slack, two DRC density windows
and the routing check's 'tool:' row. Every miss stands in signoff/pending,
one row each, and the run's figures are in runs/signoff.csv. The figures
below come from that pass, the RTL of commit ae63409 and the flow of commit
4ecf168 with the fill of 72d9845, unless the table names another source. The
mutant count comes from the testbench of a0a75e3.

RTL freeze: the RTL is frozen at commit ae63409. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | bench, `+test=workload` |
| Bench runs | all pass | 16 of 16 items, 12 runs | sign-off, third full pass |
| Mutants, all modules | at least 26 of 30 | 26 of 30 | sign-off, third full pass |
| Mutants, control logic | at least 14 of 20 | passes | sign-off, third full pass |
| Coverage, lines and branches | 90% each | passes, with eight listed exclusions | sign-off, third full pass |
| Gate simulation, equivalence | all pass | 24 of 24 and 6 of 6 | sign-off, third full pass |
| Final netlist against the RTL | every register and SRAM input proved | 6 of 6 items in the whole run and alone | sign-off and `make signoff-rtl`, third full pass |
| Cells | about 31,000 | 41,526 at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | -0.289 ns, 18 endpoints, 1.509 ns in all (open) | runs/third_pass.rst |
| Hold, every mode and corner | no negative slack | met, worst +0.050 ns | runs/third_pass.rst |
| Shift mode | no negative slack | met | runs/third_pass.rst |
| Slew and capacitance | Liberty's limits | met | runs/third_pass.rst |
| Clock pin slew | at most 150 ps | 109.7 ps at the typical corner | runs/third_pass.rst |
| IR drop | 1.6% at the workload's power | 0.333% (4.0 mV on VSS) | runs/third_pass.rst |
| Current density | 56% of the LEF limit | 16.5% worst | `make current-density`, runs/maps/ |
| Power, workload | none set | 142.4 mW | sign-off, third full pass |
| Utilization, routed | 52.5% to 56% | 56.35% (open) | `make utilization` |
| Scan chains | eight, within one flop | 731 x 6 and 730 x 2, all shift through the routed netlist | `make check-floorplan`, `make scan-shift` |
| LVS | clean | clean, 29 of 29 items | runs/third_pass.rst |
| DRC | clean | 4 markers: Metal2 and Metal3 density in two 800 um windows (open); extra rules left out | runs/third_pass.rst |

### Closed

- Specification, interface, review table, reference model and its cases.
- Complete RTL at full size, the testbench with twelve runs, coverage; RTL
  freeze.
- Mutants: 26 of 30 over all modules with the forced-close phase of
  a0a75e3, and the control draw above its bar. The four survivors change
  nothing at the pins in zero-delay simulation (runs/bench.rst).
- `N_CLUSTERS` set to 48 from the measured count and the workload's
  throughput.
- Constraints for the func, bist and shift modes.
- The flow from RTL to a sealed and filled GDS: scan replacement and stitching
  into eight balanced chains, the clock tree with the forwarded clock outside
  it, routing without overflow or router violations, repair on the extracted
  wires after routing, seal ring and fill.
- Complete sign-off runs on the second and third full passes, each ending
  `SIGNOFF OPEN` with every miss in signoff/pending. On the third pass hold,
  shift mode, slew, capacitance, clock slew, the supply grid, IR drop, LVS,
  the RTL comparison and all but two density windows of DRC pass.
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`: floorplan and scan, scan shift simulation, four-state reset
  simulation, utilization, current density with maps, pad list and signal
  layers. On the third full pass all pass but utilization.

### Open

- The misses of the third full pass, one row each in signoff/pending: setup
  by 0.289 ns at 18 endpoints on the union-find merge path, two 800 um
  windows of Metal2 and Metal3 below 25% density over the densest logic, and
  utilization at 56.35%.
- Two 'tool:' rows. The routing check counts the TopMetal2 bond pads against
  the top signal layer; `make signal-layers` stands in. The RTL comparison
  left registers unpaired in the second pass's whole runs, while it passed in
  the third's; `make signoff-rtl` runs it alone after every whole run.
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

Build results go to `build/`, which you can make a link to a larger disk. A
stage reruns when the content of its inputs changes.
