# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 41,500 standard cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of the second full pass: the four map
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

Not signed off. The design has been built twice through every stage to a
sealed and filled GDS. The second full pass (runs/second_pass.rst) was judged
by a complete sign-off run of every group in every mode and corner, which
ended `SIGNOFF OPEN`: every miss stands in signoff/pending, one row each.
That run read a kept copy of the pass's results with the configuration of
commit 3ed2b08, which leaves the kit's extra DRC rules out as a release does,
and its figures are in runs/signoff.csv. The layout figures below come from
that pass: the RTL of commit ae63409 and the flow of commit e7b2fbf. The
bench, coverage and logic figures come from the same run, and the mutant
count from the testbench of a0a75e3.

RTL freeze: the RTL is frozen at commit ae63409. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | bench, `+test=workload` |
| Bench runs | all pass | 16 of 16 items, 12 runs | sign-off, second full pass |
| Mutants, all modules | at least 26 of 30 | 26 of 30 on the testbench of a0a75e3 (25 of 30 in the second full pass) | `signoff run --only lock,design,bench,mutants` |
| Mutants, control logic | at least 14 of 20 | passes | sign-off, second full pass |
| Coverage, lines and branches | 90% each | passes, with eight listed exclusions | sign-off, second full pass |
| Gate simulation, equivalence | all pass | 24 of 24 and 6 of 6 | sign-off, second full pass |
| Final netlist against the RTL | every register and SRAM input proved | proved alone, 6 of 6 items; 528 registers and 30 SRAM inputs unproved in the whole run (open, tool row) | `make signoff-rtl`, sign-off, second full pass |
| Cells | about 31,000 | 41,526 at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | -0.150 ns, 32 endpoints, 2.377 ns in all (open) | runs/second_pass.rst |
| Hold, every mode and corner | no negative slack | met | runs/second_pass.rst |
| Shift mode | no negative slack | outputs and hold met; `rst_n` removal -0.057 ns at 2 flops (open) | runs/second_pass.rst |
| Slew and capacitance | Liberty's limits | capacitance met; slew over on 4 pins, worst the `test_mode` pad at 1.442 ns (open) | runs/second_pass.rst |
| Clock pin slew | at most 150 ps | 270.6 ps on 1 of 5,846 pins at the typical corner (open) | runs/second_pass.rst |
| IR drop | 1.6% at the workload's power | not computed (open) | runs/second_pass.rst |
| Utilization, routed | 52.5% to 56% | 56.35% (open) | `make utilization` |
| Scan chains | eight, within one flop | 731 x 6 and 730 x 2 | `make check-floorplan` |
| LVS | clean | clean, 29 of 29 items | runs/second_pass.rst |
| DRC | clean | 125 markers: 44 density, 81 TopVia2 (open); extra rules left out | runs/second_pass.rst |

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
- A complete sign-off run of every group on that GDS, ending `SIGNOFF OPEN`
  with every miss in signoff/pending.
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`: floorplan and scan, scan shift simulation, four-state reset
  simulation, utilization, current density with maps, pad list and signal
  layers. On the second full pass the scan shift through all eight chains of
  the routed netlist, the reset simulation, the pad list and the signal
  layers pass, utilization misses, and the current density check has no
  currents to read, since sign-off computed no IR drop.

### Open

- The misses of the second full pass, one row each in signoff/pending:
  setup by 0.150 ns at 32 endpoints, shift-mode removal at the chip reset
  synchronizer, slew on 4 pins, clock slew on 1 pin, the supply pins of the
  98 delay cells (which also stop the IR drop and so the current density
  check), utilization at 56.35%, and 125 DRC markers (metal density over the
  logic, global GatPoly and Metal2, TopVia2 width and space at three corners
  of the core ring).
- Two 'tool:' rows. The routing check counts the TopMetal2 bond pads against
  the top signal layer; `make signal-layers` stands in. The RTL comparison
  leaves registers unpaired in the whole run, while the same group alone
  proves every register and SRAM input; `make signoff-rtl` runs it so.
- Fixes already committed for the next build, which the second full pass
  predates: the delay cells' supply connections (fe5b76b), delay cells for
  `rst_n` at the chip reset synchronizer and slew repair of the `test_mode`
  net (b3fb3cb), removal of the crowding TopVia2 cuts (b72e619), the 4 and 8
  site fillers (abcbcd0), a buffer for far clock sinks (4ecf168) and the
  small fill squares (72d9845).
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
