# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 41,500 standard cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the first routed layout: the four map banks in the west and
centre with the lookup channel between them, the FIFO and table SRAMs on the
north row, the hit store in the south-east, and the TopMetal1 and TopMetal2
grid over the whole core.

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

Not signed off. The design has been taken once through every stage to a
sealed and filled GDS, and the sign-off command has judged that layout in its
timing and layout groups and in LVS (runs/full_pass.rst). Every miss it found stands
in signoff/pending. The RTL is not frozen yet. The layout figures come from
the first full pass on the RTL of commit db7a66e. The bench, mutant and
coverage figures come from commit 457cd39 (CI's run of `make ci`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | bench, `+test=workload` |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench` |
| Mutants, all modules | at least 26 of 30 | 25 of 30 (open) | `signoff run --only mutants` |
| Mutants, control logic | at least 14 of 20 | 15 of 20 | `signoff run --only mutants` |
| Coverage, lines and branches | 90% each | 98.7% and 98.4% before exclusions, 100% with eight listed exclusions | `signoff run --only coverage` |
| Cells | about 31,000 | 41,526 at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | -2.867 ns, 446 endpoints (open) | runs/full_pass.rst |
| Hold, every mode and corner | no negative slack | met in func and bist, -0.100 ns at 11 scan inputs in shift (open) | runs/full_pass.rst |
| Shift mode outputs and removal | no negative slack | `spi_miso` -4.728 ns, `rst_n` removal -0.536 ns (open) | runs/full_pass.rst |
| Cluster link outputs | 5.3 ns against `cl_clk` | setup +1.68 ns at the slow corner, hold met | runs/full_pass.rst |
| Slew and capacitance | Liberty's limits | 87 and 60 pins over at the slow corner (open) | runs/full_pass.rst |
| Power, workload | recorded | 142.8 mW | runs/full_pass.rst |
| IR drop | 1.6% at the workload's power | not computed (open) | runs/full_pass.rst |
| Utilization, routed | 52.5% to 56% | 56.28% (open) | `make utilization` |
| Scan chains | eight, within one flop | 731 x 6 and 730 x 2 | `make check-floorplan` |
| LVS | clean | clean, 29 of 29 items | runs/full_pass.rst |
| DRC | clean | not finished before the stop (open) | runs/full_pass.rst |

### Closed

- Specification, interface, review table, reference model and its cases.
- Complete RTL at full size, the testbench with twelve runs, coverage.
- `N_CLUSTERS` set to 48 from the measured count and the workload's
  throughput.
- Constraints for the func, bist and shift modes.
- The flow from RTL to a sealed and filled GDS: scan replacement and stitching
  into eight balanced chains, the clock tree with the forwarded clock outside
  it, routing without overflow or router violations, seal ring and fill.
  LVS of the first full pass is clean.
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan, scan shift simulation, four-state reset simulation, utilization,
  current density with maps, pad list and signal layers. On the first full
  pass the reset simulation, pad list and signal layers pass and utilization
  misses. The current density check has not yet had sign-off's currents to
  read, and the scan shift has run on placed netlists only.

### Open

- The timing, electrical, grid, IR, utilization and deck misses of the first
  full pass, one row each in signoff/pending, with their causes and the next
  fixes in runs/full_pass.rst. A second build with the core soft reset
  bypass, 28 um pad straps and decap cells before routing routed without
  violations, but its antenna repair found no room for diodes, so the decap
  step was taken out again.
- Mutants over all modules: 25 of 30 caught against a bar of 26. The five
  survivors change nothing at the pins in zero-delay simulation.
- The cell count is 34% above the planned 31,000.
- The sign-off run's function and logic groups (gate simulation, equivalence,
  RTL comparison) have not been run on a layout yet.
- RTL freeze, after the RTL changes that the misses call for (`spi_miso` held
  low in test mode).
- Review rows 10 (cl_ready round trip) and 20 (scan capture between SPI and
  core flops) wait for a layout whose timing passes.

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
| `make signoff` | the whole flow, the sign-off run and the own checks |

Build results go to `build/`, which you can make a link to a larger disk. A
stage reruns when the content of its inputs changes.
