# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 41,500 standard cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of the fifth full pass: the four map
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

Not signed off: the complete sign-off run of the fifth full pass ends
SIGNOFF OPEN (26 checks passed; open: routing, drc and slack, each with its pending rows). The fifth pass rebuilt the design from synthesis on a new machine,
from committed files, with the `irq` register placed beside its pad, a second
slew and hold repair after the clock tree and a second round of the repair
after routing (runs/fifth_pass.rst). Every figure below comes from that pass:
RTL a5b25b7, flow b668949 (whose repair stage this pass ran in two slightly
different ways, see the record), sign-off by `make signoff
SIGNOFF_FLAGS=--record`, which renewed runs/signoff.csv.

RTL changes after the freeze at ae63409, each for a setup report: the
one-cycle merge (df0a28f, fa28363) for the third pass's -0.289 ns, and the
table queue's head register (a5b25b7) for -1.134 ns at global routing.

| Target | Limit | Measured (fifth pass) | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | sign-off bench, `+test=workload` |
| Bench runs | all pass | 16 of 16 items, 12 runs | sign-off bench |
| Mutants, all modules and control logic | at least 85% and 70% | 26 of 30 (86.7%), 16 of 20 (80%) | sign-off mutants |
| Coverage, lines and branches | 90% each | 100% and 100%, eight listed exclusions | sign-off coverage |
| Gate simulation of the final netlist, BIST run included | all pass | 24 of 24 items | sign-off gatesim |
| Equivalence, final netlist against the RTL | every register and SRAM input proved | equiv 6 of 6, rtl 6 of 6 items in the whole run | sign-off equiv and rtl |
| Cells | about 31,000 | 41,526 at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | -0.064 ns at the `irq` output (open); every register path met, worst +0.012 ns (find path to `group_valid[13]`) | sign-off slack |
| Hold and removal, every mode and corner | no negative slack | removal -0.139 ns at the core reset synchronizer in shift mode (open); hold met, worst +0.070 ns | sign-off slack |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 | sign-off electrical |
| Clock pin slew, port skew | at most 150 ps, 0.5 ns | met, 21 of 21 | sign-off clocks |
| IR drop | 1.6% at the workload's power | 0.33% (3.93 mV on VSS), 0.31% on VDD | sign-off ir |
| Current density | 56% of the LEF limit | 17.75% worst (VSS, Metal5), 22.18% at 1.25 times the power | `make current-density` |
| Utilization, routed | 52.5% to 53.5% | 52.95% | `make utilization` |
| Die area | 10.60 to 10.95 mm2 | 10.82 mm2 (3,289.44 um square) | sign-off goals |
| Scan chains | eight, within one flop | 750 x 5 and 749 x 3 (5,997 flops) | `make check-floorplan` |
| LVS | clean | clean, 29 of 29 items | sign-off lvs |
| DRC | clean | 2 markers (open): Metal4 density in one 800 um window, one TopMetal2 notch of 0.48 um; Metal2 and Metal3 density now pass | sign-off drc |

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
- Setup on every register path, the one-cycle merge included, at sign-off.
- The core sized for 53% routed utilization, inside the die area goal.
- Metal2 and Metal3 fill strips for the dense logic.
- The comparison of the final netlist with the RTL in the whole sign-off run.
- Hand-off views with read-back (`make views`), built and read back from
  the fifth pass (timed netlist equal to sign-off at every corner), the
  integration guide (doc/integration.rst), the generated pad table
  (doc/pad_list.rst) and the grid report (runs/grid.rst, `make
  grid-report`).
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`.

### Open

- Setup at the `irq` output by 0.064 ns (signoff/pending). The register sits
  beside its pad but drives the pad, a scan buffer and the wire itself, so
  the pad sees a slow edge; a buffer in front of the pad is the next step.
- Removal at the core reset synchronizer in shift mode by 0.139 ns
  (signoff/pending). The flow's constraints hold `test_mode` low, so its
  hold repair never sees this path.
- The routing check counts the TopMetal2 bond pads against the top signal
  layer ('tool:' row); `make signal-layers` stands in.
- Two DRC markers (signoff/pending): Metal4 below 25% in the 800 um window at (2000, 2400) um, which the fill strips, laid on Metal2 and Metal3 only, do not reach; and a TopMetal2 notch of 0.48 um where the west VDD pad strap stops short of a grid stripe of the same net.
- The release from a fresh clone (`make signoff SIGNOFF_FLAGS=--release`)
  has not run.
- A rebuild from b668949 runs both rounds of the repair after routing at 8
  threads with the fill cells removed first; this pass ran the first round in
  the order of 6fc04db and the second at 4 threads, so a rebuild may differ
  within the record's tolerance.
- The sign-off bench builds without Verilator's `--assert`, so the RTL
  assertions are evaluated only by a separate run (doc/verification.rst).
- The fill strips are not in the extracted parasitics, and the kit's rule
  file gives 2.0 um as the minimum fill width where its extra deck and fill
  macro use 1.0 um (doc/floorplan.rst).
- The cell count is 34% above the planned 31,000.

## Using the repository

You need these tools; the versions are the ones the figures below were made with.

| Tool | Version | Used for |
|---|---|---|
| OpenROAD | 26Q2 | floorplan to final database, own physical checks, views |
| OpenROAD-flow-scripts, in `$FLOW_HOME` | as installed with OpenROAD 26Q2 | the flow stages and their hooks |
| Yosys, with `read_slang` built in | 0.69 | synthesis |
| Verilator | 5.046 | the testbench, coverage and mutants |
| Icarus Verilog | 13.0 | scan shift and four-state reset simulation of the netlist |
| KLayout, with its Python module | 0.30.8 | seal ring, fill, GDS read-back |
| Python 3 | 3.11 (`python3`) and 3.13 (`/usr/bin/python3`) | reference model, cases, own checks |
| Debian package `python3-matplotlib` | 3.10.1 | current density maps (`/usr/bin/python3`) |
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
