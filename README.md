# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 45,000 logic cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of release 2.0 (`make image-routed`,
straight build of 1de0a99): the four map banks in the south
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

Release 2.0 is a new full-mask layout of main's RTL with five repairs at the
pins (late hits after a FLUSH, close order, a lowered `IDLE_LIMIT`, hot-pixel
and merge throughput) and `REVISION` 0x0200. It was built from commit
1de0a99 (layout inputs as at 4d38290) in one straight build from a fresh
clone with an empty `build/`. Its recorded sign-off run ends `SIGNOFF OPEN`
with 29 checks passed, on the routing check's 'tool:' row alone
(runs/release_2_0.rst). Only `SIGNOFF PASS` counts as signed off, so release
2.0 stays open on that row, as release 1.2 does. The RTL
comparison (`make signoff-rtl`), every own check of `make signoff` and the
hand-off views' read-back pass on it. Every figure below comes from that
build unless its row names another.

Release 1.2 is commit 583ef16, release 1.1 bda01e1, release 1.0.1 91d325a and
release 1.0 a8d027c (flow/releases.tsv). Release 1.2 is release 1.1's base
layers with new metal (`CLUSTER_COUNT` saturating, `REVISION` 0x0102); its
sign-off ends `SIGNOFF OPEN` on the routing tool row (runs/release_1_2.rst).
Its scripts and patches (`make eco-base`, `make release-1-2-fix`, `make
metal-eco`, the `release-1-2-*` targets) stay in the tree outside CI; they run
at commit 06055dc, and the release 1.2 figures come from 583ef16.

| Target | Limit | Measured (release 2.0, 1de0a99) | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | sign-off bench, `+test=workload` |
| Hot pixels, merges | 2 cycles per hit, `hl_busy` low | 2.000 for one pixel and two pixels of one map word, merges of two and one merge in six hits, merges of four, 1,000 and 1,200 hits each, `hl_busy` high in 0 cycles | sign-off bench, `noisy_pixel`, `forwarding` |
| Late hits after a FLUSH, close order, `IDLE_LIMIT` lowered | as the specification | pass: no hit late against clusters that the FLUSH closes, 0 of 30 rounds out of order after a FLUSH and after an idle close, clusters within 40 cycles of the lower limit | sign-off bench, `time_bands`, `ready_pause`, `resets` |
| Bench runs | all pass | 16 of 16 items, 12 runs | sign-off bench |
| RTL assertions | none fires, bad copies rejected | 12 of 12 runs with `--assert`, no assertion fired; each of the five planted bugs stopped by its assertion (`a_head_op` 10 of 12 runs, `a_map_write_latency` 12, `a_late_cleared` 12, `a_close_write` 7, `a_new_entry` 10) | `make bench-assert`, `make bench-assert-bad` |
| Mutants, all modules and control logic | at least 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | sign-off mutants |
| Coverage, lines and branches | 90% each | 100% and 100%, five listed exclusions | sign-off coverage |
| Gate simulation, synthesized and final netlists | all pass | 24 of 24 items | sign-off gatesim |
| Scan shift through every chain, final netlist | all eight chains | 808 x 3 and 807 x 5 flops (6,459), every bit correct | `make scan-shift` |
| Equivalence, final netlist against the RTL | every register and SRAM input proved | equiv 6 of 6, rtl 6 of 6 | sign-off equiv and rtl, `make signoff-rtl` |
| Cells | about 31,000 | 44,792 logic cells, 6,459 registers (44% over) | sign-off size |
| Setup, func and bist | no negative slack | +0.3181 ns slow (`irq` output), +2.6245 typical, +3.1139 fast; shift +2.2852 slow | sign-off slack |
| Setup with the GDS's fill | no negative slack; +0.10 ns target at the slow corner | +0.2131 ns (func and bist, slow corner; fill grounded); typical +2.5600, fast +3.0797; shift +1.9298 at the slow corner; hold with fill +0.0248 ns (shift, fast) | `make timing-fill` |
| Hold and removal, every mode and corner | no negative slack | hold +0.0470 ns (shift, fast), +0.0538 ns in func | sign-off slack, `make timing-fill` |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 items | sign-off electrical |
| Clock pin slew, port skew | at most 150 ps, 0.5 ns | met, 21 of 21; the `irq` register 0.400 ns before the port registers' mean at the slow corner | sign-off clocks |
| IR drop, slow corner | 24 mV at 1.25 times the workload's power | 4.164 mV (0.386% of 1.08 V), 5.21 mV at 1.25 times | sign-off ir, runs/grid.rst |
| Current density, slow corner | 56% of the LEF limit | 15.00% worst (VDD, Metal1) at the workload, 18.75% at 1.25 times the power | `make current-density`, runs/grid.rst |
| Power, workload, typical corner | no limit set | 117.8 mW (65.8 mW in the pads) | sign-off power |
| Utilization, routed | 52.5% to 53.5% | 53.07% | `make utilization`, sign-off |
| Die area | 10.60 to 10.95 mm2 | 10.92 mm2 (3,303.84 um square) | sign-off goals |
| LVS | clean | clean, 29 of 29 items | sign-off lvs |
| DRC | clean | clean, 0 markers | sign-off drc |
| Signal routing | clean, signal wires on Metal1 to Metal5 | 0 router violations; the 66 signal bond pads on TopMetal2 (tool row); every signal wire on Metal1 to Metal5 | sign-off routing, `make signal-layers` |
| Spare cells | at least 1% of the cells, every point within 200 um of a group | 1,921 in 113 groups, 1,356 logic (2.16% of 62,857), largest distance 172.1 um; unchanged in 10 stage databases | `make spare-cells` |
| `REVISION` | read back on the RTL and the final netlist | 0x0200 from 16 pairs side by side; read in the bench and the gate simulation | sign-off bench and gatesim, `make revision-pairs` |

### Closed

- Specification, interface, review table, reference model and its cases.
- Complete RTL at full size, the testbench with twelve runs, coverage.
- The five repairs at the pins, each with a bench phase that fails on
  release 1.2's RTL (06055dc) and passes on release 2.0
  (runs/release_2_0.rst).
- Mutants over the bars in the release 2.0 draw; the skip twins fill all
  ten skip entries. Survivors are listed with what is known
  (doc/verification.rst).
- BIST fault runs on every macro kind, both FIFO ports and every byte lane.
- The RTL assertions in every CI and sign-off run, each with a planted bug
  that it stops (`make bench-assert-bad`).
- Constraints for the func, bist and shift modes.
- The flow from RTL to a sealed and filled GDS, with scan stitching into
  eight balanced chains, repair after routing, seal ring and fill.
- IR drop and current density judged at the slow corner, where the
  requirements set every target (runs/grid.rst, runs/maps).
- The core sized for 53% routed utilization, inside the die area goal.
- Release 1.2 in metal only on release 1.1's base (583ef16,
  runs/release_1_2.rst).
- A check of every listed tool before `make signoff`, `make views` and `make
  ci` start (`make tools`).
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`.
- Release 2.0's layout: DRC clean, every clock buffer within the fanout limit
  (the `irq` register on its own copy of a full level-4 buffer), setup and
  hold met in every mode and corner with and without fill, hand-off views
  made and read back (`make views`, `make views-bad`).
- Merges of four judged at 2 cycles per hit with `hl_busy` low.

### Open

- The routing check counts the TopMetal2 bond pads against the top signal
  layer ('tool:' row, tried again on release 2.0); `make signal-layers`
  stands in. The release bars (`--release`) were not run on release 2.0;
  with that row they end `SIGNOFF FAIL`.
- Release 1.2's `[frozen]` check holds Cont, Via4 and TopVia1 to TopMetal2
  but not Metal5: three clock roots' Metal5 wires were written again with
  the same shapes, which the check counts as new wires
  (runs/release_1_2.rst).
- Mutant survivors 21, 28, 98 and 109 are weaknesses of the bench: no run
  shows them and no proof says that they change nothing
  (doc/verification.rst).
- When the hits and their erases fall in one map bank, the chip runs at
  about one hit every four cycles (15,920 cycles for 4,000 hits; doc/spec.rst).
- The SPI loses a frame at `hl_clk` below about 4.4 MHz when `cs_n` rises
  100 ns after the last edge; seen in RTL simulation only. The interface
  asks for `hl_clk` of 5 MHz or more.
- A probe outside the bench ran the hot-pixel stream with `cl_ready`
  jitter at 2.15 to 2.20 cycles per hit; the bench has no such phase.
- Paths from the SPI flops into flops on hl_clk through logic, and into the
  synchronizers' first stages, are timed in shift mode by sign-off only.
- Fill is timed as grounded, the pessimistic bound.
- The kit's rule file gives 2.0 um as the minimum fill width where its extra
  deck and fill macro use 1.0 um (doc/floorplan.rst).
- The cell count is 44% above the planned 31,000; the table cache rework
  added about 450 cells.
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
