# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 45,000 logic cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of release 2.1 (`make image-routed`,
build of 139e448): the four map banks in the south
and centre-west, the FIFO and table SRAMs on the north row, the hit store in
the south-east, the logic between and north of the banks, and the TopMetal1
and TopMetal2 grid over the whole core. runs/release_1_2_fix.png and
runs/spares.png show release 1.2's metal fix and release 1.1's spare groups.

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | function, pipeline, hazards, resets, BIST, test, clock tree, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | pins, link protocols, SPI and registers |
| [doc/floorplan.rst](doc/floorplan.rst) | die, pads, macros, power grid, seal ring and fill |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and covering tests |
| [doc/verification.rst](doc/verification.rst) | bench phases, assertions, mutants, scan shift and four-state reset simulations |
| [doc/physical_checks.rst](doc/physical_checks.rst) | utilization, current density, pad list and signal layer checks |
| [doc/integration.rst](doc/integration.rst) | board integration: pads, supplies, clocks, reset, SPI, BIST, scan, views |
| [doc/pad_list.rst](doc/pad_list.rst) | generated pad table |
| [runs/](runs/README.rst) | run table and run records |

## Status

Main's RTL carries two repairs of the table controller at the pins (headers
leave in the order asked, and joins whose roots have left the table cache run
at the hit rate) and reads `REVISION` 0x0201. Its layout is release 2.1
(commit e369100), built from a fresh clone with an empty `build/` (flow
inputs as at 139e448, the core sized for 53.4%). Its recorded sign-off run
ends `SIGNOFF OPEN` with 29 checks passed, open only on the routing check's
'tool:' row, as release 2.0's did (runs/release_2_1.rst). The RTL comparison
(`make signoff-rtl`), every own check of `make signoff`, the hand-off views
and their read-back pass on it. Every figure below comes from release 2.1's
build and its sign-off at e369100 unless its row names another.

Release 2.1 is commit e369100, release 2.0 1de0a99, release 1.2 583ef16,
release 1.1 bda01e1, release 1.0.1 91d325a and release 1.0 a8d027c
(flow/releases.tsv). Release 2.0 (`REVISION` 0x0200) carries the five
repairs at the pins before these two, and its sign-off ends `SIGNOFF OPEN` on
the routing tool row (runs/release_2_0.rst). The release 2.1 candidate, the
same RTL on a core sized for 53%, failed sign-off on its die of 11.00 mm2.
Release 1.2 is release 1.1's base layers with new metal (`CLUSTER_COUNT`
saturating, `REVISION` 0x0102); its sign-off ends `SIGNOFF OPEN` on the
routing tool row (runs/release_1_2.rst). Its scripts and patches (`make
eco-base`, `make release-1-2-fix`, `make metal-eco`, the `release-1-2-*`
targets) stay in the tree outside CI; they run at commit 06055dc, and the
release 1.2 figures come from 583ef16.

| Target | Limit | Measured (release 2.1, e369100) | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | sign-off bench, `+test=workload` |
| Hot pixels, merges | 2 cycles per hit, `hl_busy` low | 2.000 for one pixel and two pixels of one map word, merges of two and one merge in six hits, merges of four, 1,000 and 1,200 hits each, `hl_busy` high in 0 cycles | sign-off bench, `noisy_pixel`, `forwarding` |
| Joins outside the table cache (tracks side by side) | 2 cycles per hit, `hl_busy` low, while the labels in use stay below `N_CLUSTERS` - 10 | 8,000 cycles for 4,000 hits at 5, 6, 8, 12, 16 and 18 tracks, `hl_busy` high in 0 cycles; 20 tracks, where 40 clusters are open at each boundary: 8,798 cycles, `hl_busy` high in 798, all of them at the boundaries | sign-off bench, `noisy_pixel` |
| Late hits after a FLUSH, close order, `IDLE_LIMIT` lowered | as the specification | pass: no hit late against clusters that the FLUSH closes, 0 of 30 rounds out of order after a FLUSH and after an idle close, 0 of 8 rounds of aged clusters with `cl_ready` low one cycle in ten, clusters within 40 cycles of the lower limit | sign-off bench, `time_bands`, `ready_pause`, `resets` |
| Bench runs | all pass | 16 of 16 items, 12 runs | sign-off bench |
| RTL assertions | none fires, bad copies rejected | 12 of 12 runs with `--assert`, no assertion fired; each of the five planted bugs stopped by its assertion (`a_head_op` 11 of 12 runs, `a_map_write_latency` 12, `a_late_cleared` 12, `a_close_write` 7, `a_new_entry` 10) | `make bench-assert`, `make bench-assert-bad` |
| Mutants, all modules and control logic | at least 85% and 70% | 27 of 30 (90%), 18 of 20 (90%); with the bench at aedb2c4, whose round-robin start phase catches mutant 98: 27 of 30 (90%), 19 of 20 (95%) | sign-off mutants |
| Coverage, lines and branches | 90% each | 99.85% (1,338 of 1,340 lines) and 99.82% (560 of 561 branches); the points left are the clearing of the `a_head_op` assertion's helper in `table_ctrl`; five listed exclusions | sign-off coverage |
| Gate simulation, synthesized and final netlists | all pass | 24 of 24 items | sign-off gatesim |
| Scan shift through every chain, final netlist | all eight chains | 822 x 8 flops (6,576), every bit correct | `make scan-shift` |
| Equivalence, final netlist against the RTL | every register and SRAM input proved | equiv 6 of 6, rtl 6 of 6 | sign-off equiv and rtl, `make signoff-rtl` |
| Cells | about 31,000 | 46,768 logic cells, 6,576 registers (51% over) | sign-off size |
| Setup, func and bist | no negative slack | +0.2514 ns slow (`irq` output), +2.7424 typical, +3.1579 fast; shift +2.6648 slow | sign-off slack |
| Setup with the GDS's fill | no negative slack; +0.10 ns target at the slow corner | +0.1263 ns (func and bist, slow corner; fill grounded); typical +2.7310, fast +3.1524; shift +2.3080 at the slow corner; hold with fill +0.0716 ns (fast) | `make timing-fill` |
| Hold and removal, every mode and corner | no negative slack | +0.0608 ns (fast corner, every mode), +0.1561 ns at the slow corner | sign-off slack, `make timing-fill` |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 items | sign-off electrical |
| Clock pin slew, port skew | at most 150 ps, 0.5 ns | met, 21 of 21; the `irq` register 0.358 ns before the port registers' mean at the slow corner | sign-off clocks |
| IR drop, slow corner | 24 mV at 1.25 times the workload's power | 3.94 mV on VSS (0.365% of 1.08 V), 4.92 mV at 1.25 times | sign-off ir, runs/grid.rst |
| Current density, slow corner | 56% of the LEF limit | 14.47% worst (VSS, Metal1) at the workload, 18.08% at 1.25 times the power | `make current-density`, runs/grid.rst |
| Power, workload, slow corner | no limit set | 118.2 mW (65.8 mW in the pads) | sign-off power |
| Utilization, routed | 52.5% to 53.5% | 53.32% | `make utilization`, sign-off |
| Die area | 10.60 to 10.95 mm2 | 10.94 mm2 (3,307.50 um square) | sign-off goals |
| LVS | clean | clean, 29 of 29 items | sign-off lvs |
| DRC | clean | clean, 0 markers | sign-off drc |
| Signal routing | clean, signal wires on Metal1 to Metal5 | 0 router violations; the 66 signal bond pads on TopMetal2 (tool row); every signal wire on Metal1 to Metal5 | sign-off routing, `make signal-layers` |
| Spare cells | at least 1% of the cells, every point within 200 um of a group | 2,006 in 118 groups, 1,416 logic (2.17% of 65,171), largest distance 173.8 um; unchanged in 10 stage databases | `make spare-cells` |
| `REVISION` | read back on the RTL and the final netlist | 0x0201 from 16 pairs side by side; read in the bench and the gate simulation | sign-off bench and gatesim, `make revision-pairs` |

### Closed

- Specification, interface, review table, reference model and its cases.
- Complete RTL at full size, the testbench with twelve runs, coverage.
- The five repairs at the pins of release 2.0, each with a bench phase that
  fails on release 1.2's RTL (06055dc) (runs/release_2_0.rst).
- The two repairs of the table controller in release 2.1, each with a bench
  phase that fails on release 2.0's RTL (8ce7086): headers leave in the
  order asked, and joins whose roots have left the table cache run at 2
  cycles per hit (runs/release_2_1.rst).
- Mutants over the bars in the release 2.1 draw; the skip twins fill all
  ten skip entries. Survivors are listed with what is known
  (doc/verification.rst).
- BIST fault runs on every macro kind, both FIFO ports and every byte lane.
- The RTL assertions in every CI and sign-off run, each with a planted bug
  that it stops (`make bench-assert-bad`).
- Constraints for the func, bist and shift modes.
- The flow from RTL to a sealed and filled GDS, with scan stitching into
  eight balanced chains, repair after routing, the shift-mode hold ECO on the
  routed design, seal ring and fill.
- IR drop and current density judged at the slow corner, where the
  requirements set every target (runs/grid.rst, runs/maps).
- The core sized for 53.4% routed utilization, inside the die area goal.
- Release 1.2 in metal only on release 1.1's base (583ef16,
  runs/release_1_2.rst).
- A check of every listed tool before `make signoff`, `make views` and `make
  ci` start (`make tools`).
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`.
- Release 2.0's layout: DRC clean, every clock buffer within the fanout
  limit, setup and hold met in every mode and corner with and without fill,
  hand-off views made and read back (`make views`, `make views-bad`).
- Release 2.1's layout: die inside the area goal, DRC and LVS clean, setup
  and hold met in every mode and corner with and without fill, hand-off
  views made and read back, the sealed GDS's digest in flow/releases.tsv.

### Open

- The routing check counts the TopMetal2 bond pads against the top signal
  layer ('tool:' row, tried again in release 2.1's recorded sign-off and
  once more alone on its routed design with signoff 1.6d: the same 66
  nets); `make signal-layers` stands in. The release bars (`--release`) were not run;
  with that row they end `SIGNOFF FAIL`.
- Release 1.2's `[frozen]` check holds Cont, Via4 and TopVia1 to TopMetal2
  but not Metal5: three clock roots' Metal5 wires were written again with
  the same shapes, which the check counts as new wires
  (runs/release_1_2.rst).
- Twenty tracks side by side take 8,798 cycles for 4,000 hits, not 8,000:
  after each of the eight rounds in which the tracks start new clusters, 40
  clusters are open, while the specification keeps the full rate only below
  38 labels in use (`N_CLUSTERS` - 10, Sizes and margins), and `hl_busy`
  rises there. Up to 18 tracks run at 2 cycles per hit. Full rate
  at 20 tracks would need more labels.
- Mutant survivors 28 and 108 are weaknesses of the bench: no run shows
  them and no proof says that they change nothing (doc/verification.rst).
  Survivor 98 of release 2.1's sign-off is caught by the bench since
  aedb2c4.
- When the hits and their erases fall in one map bank, the chip runs at
  about one hit every four cycles (15,920 cycles for 4,000 hits; doc/spec.rst).
- The SPI loses a frame at `hl_clk` below about 4.4 MHz when `cs_n` rises
  100 ns after the last edge; seen in RTL simulation only. The interface
  asks for `hl_clk` of 5 MHz or more.
- A probe outside the bench ran the hot-pixel stream with `cl_ready`
  jitter at 2.15 to 2.20 cycles per hit; the bench has no such phase.
- A run of merges among hits that join clusters outside the table cache
  raises `hl_busy` for a few cycles (Throughput and latency in
  doc/spec.rst). A probe outside the bench at the release 2.1 RTL ran six
  merges of two in six rounds of 13 hits among twelve such tracks: 8,090
  cycles for 4,000 hits, `hl_busy` high in 90 cycles in 9 spells, every
  hit delivered. The bench has no such phase.
- Paths from the SPI flops into flops on hl_clk through logic, and into the
  synchronizers' first stages, are timed in shift mode by sign-off only.
- Fill is timed as grounded, the pessimistic bound.
- The kit's rule file gives 2.0 um as the minimum fill width where its extra
  deck and fill macro use 1.0 um (doc/floorplan.rst).
- The cell count is 51% above the planned 31,000 (46,768 logic cells); the
  table cache rework added about 450 cells, and the table controller's
  queue registers and lookups about 2,000 more.
- Two sign-off runs side by side run out of memory on a 47 GB machine.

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
