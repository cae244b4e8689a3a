# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 41,500 standard cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of the sixth full pass, release 1.0: the
four map banks in the west and centre with the lookup channel between them,
the FIFO and table SRAMs on the north row, the hit store in the south-east,
and the TopMetal1 and TopMetal2 grid over the whole core.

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

Release 1.0 is commit a8d027c (tag `v1.0`). It is not signed off: the
complete sign-off run of the sixth full pass ends SIGNOFF OPEN with 28 checks
passed and one open, the routing check, whose only miss is the 66 bond pads
on TopMetal2 ('tool:' row in signoff/pending). Setup, hold and removal are
met in every mode and corner, and DRC and LVS are clean. The sixth pass
rebuilt the design from synthesis in a fresh clone of 46a0b12 with an empty
`build/`; commit a8d027c differs from it only in signoff/pending, so no stage
reran, and the sign-off ran on a8d027c (runs/sixth_pass.rst,
runs/release.rst). Every figure below comes from that pass: RTL a5b25b7,
flow 46a0b12, sign-off by `make signoff SIGNOFF_FLAGS=--record`, which
renewed runs/signoff.csv.

RTL changes after the freeze at ae63409, each for a setup report: the
one-cycle merge (df0a28f, fa28363) for the third pass's -0.289 ns, and the
table queue's head register (a5b25b7) for -1.134 ns at global routing.

| Target | Limit | Measured (sixth pass) | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | sign-off bench, `+test=workload` |
| Bench runs | all pass | 16 of 16 items, 12 runs | sign-off bench |
| Mutants, all modules and control logic | at least 85% and 70% | 26 of 30 (86.7%), 16 of 20 (80%) | sign-off mutants |
| Coverage, lines and branches | 90% each | 100% and 100%, eight listed exclusions | sign-off coverage |
| Gate simulation, synthesized and final netlists | all pass | 24 of 24 items: 12 tests on each netlist, four seeds each | sign-off gatesim |
| BIST on the final netlist | every macro passes | `BIST_DONE` 23,056 cycles after `BIST_START`, `BIST_FAIL` 0 on all eleven macros | sign-off gatesim, `+test=bist` |
| Scan shift through every chain, final netlist | all eight chains | 750 x 5 and 749 x 3 flops (5,997), every bit correct | `make scan-shift` |
| Equivalence, final netlist against the RTL | every register and SRAM input proved | equiv 6 of 6; rtl 6 of 6 in the whole run (6,040 registers, 2,358 macro inputs) | sign-off equiv and rtl |
| Cells | about 31,000 | 41,526 at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | +0.149 ns (find path to `group_valid[7]`); `irq` output +0.245 ns | sign-off slack |
| Hold and removal, every mode and corner | no negative slack | hold +0.083 ns (fast corner); removal in shift mode +0.412 ns | sign-off slack |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 | sign-off electrical |
| Clock pin slew, port skew | at most 150 ps, 0.5 ns | 101.65 ps, 0.438 ns; 21 of 21 | sign-off clocks |
| IR drop | 1.6% at the workload's power | 0.349% (4.19 mV on VSS), 0.332% on VDD | sign-off ir |
| Current density | 56% of the LEF limit | 17.75% worst (VSS, Metal5), 22.19% at 1.25 times the power | `make current-density`, runs/grid.rst |
| Power, workload, typical corner | no limit set | 143.4 mW (81.95 mW in the pads) | sign-off power |
| Utilization, routed | 52.5% to 53.5% | 52.94% | `make utilization` |
| Die area | 10.60 to 10.95 mm2 | 10.82 mm2 (3,289.44 um square) | sign-off goals |
| LVS | clean | clean, 29 of 29 items | sign-off lvs |
| DRC | clean | clean, 591 rules and density, no marker | sign-off drc |
| Signal routing | clean, signal wires on Metal1 to Metal5 | 0 opens, shorts and router violations; the 66 signal bond pads on TopMetal2 (tool row) | sign-off routing, `make signal-layers` |
| Hand-off views | every view read back | all read back; timed netlist equal to sign-off at all three corners (0.1490, 2.0293, 2.6610 ns); 8 of 8 broken views rejected | `make views`, `make views-bad` |

### Closed

- Specification, interface, review table, reference model and its cases.
- Complete RTL at full size, the testbench with twelve runs, coverage.
- Mutants: 26 of 30 over all modules and 16 of 20 in the control logic.
- `N_CLUSTERS` set to 48 from the measured count and the workload's
  throughput.
- Constraints for the func, bist and shift modes.
- The flow from RTL to a sealed and filled GDS, with scan stitching into
  eight balanced chains, the clock tree with the forwarded clock outside it,
  routing without overflow or router violations, two rounds of repair after
  routing as ECOs that keep every wire they do not change, seal ring and fill.
- Setup, hold and removal in every mode and corner at sign-off, the `irq`
  output and the core reset synchronizer in shift mode included.
- The core sized for 53% routed utilization, inside the die area goal.
- DRC clean, with fill strips on Metal2 to Metal4 for the dense logic; LVS
  clean.
- The comparison of the final netlist with the RTL in the whole sign-off run.
- Hand-off views with read-back (`make views`), the integration guide
  (doc/integration.rst), the generated pad table (doc/pad_list.rst) and the
  grid report (runs/grid.rst, `make grid-report`), all from the sixth pass.
- A rebuild from a fresh clone with an empty `build/` and the release run
  (runs/release.rst).
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`.

### Open

- The routing check counts the TopMetal2 bond pads against the top signal
  layer ('tool:' row); `make signal-layers` stands in. Because of this row
  the release bars (`--release`) end SIGNOFF FAIL (runs/release.rst).
- The sign-off bench builds without Verilator's `--assert`, so the RTL
  assertions are evaluated only by a separate run (doc/verification.rst).
- The fill strips are not in the extracted parasitics, and the kit's rule
  file gives 2.0 um as the minimum fill width where its extra deck and fill
  macro use 1.0 um (doc/floorplan.rst).
- Metal5 keeps 1.14 points over the kit's 25% in its worst 800 um window
  (26.14%); strips on Metal5 would take its global density near the kit's
  60%, so it takes squares alone.
- The cell count is 34% above the planned 31,000.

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
