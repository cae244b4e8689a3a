# Hit clusterer

The hit clusterer is a stand-alone IHP SG13G2 chip that sits between a
256x256 event-mode hybrid pixel sensor and its readout. It takes time-ordered
hits at up to 42.5 Mhit/s on an 85 MHz source-synchronous link, groups hits
that touch in space and time into clusters, and sends each cluster out as a
header and one word per member once it has aged. The chip has a pad ring of
86 pads, eleven SRAM macros and about 41,500 standard cells, and is built from
SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

The picture shows the routed layout of the seventh full pass, release 1.0.1: the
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

Release 1.0.1 is commit 91d325a (tag `v1.0.1`); release 1.0 was a8d027c
(tag `v1.0`). Release 1.0.1 is not signed off: the complete sign-off run of
the seventh full pass ends SIGNOFF OPEN with 28 checks passed and one open,
the routing check, whose only miss is the 66 bond pads on TopMetal2 ('tool:'
row in signoff/pending). Setup, hold and removal are met in every mode and
corner, and again at the slow and fast corners with the sealed GDS's metal
fill, and DRC and LVS are clean. The seventh pass rebuilt the design in a fresh clone with an empty
`build/`, started at 614ca6b and brought stage by stage to 91d325a as its
fixes landed; make's content stamps reran only the stages whose inputs
changed (runs/release_1_0_1.rst). Every figure below comes from that pass:
RTL a5b25b7, flow and sign-off 91d325a, sign-off by `make signoff
SIGNOFF_FLAGS=--record`, which renewed runs/signoff.csv. Commits after
91d325a change only documents and records.

Release 1.1 is in progress and not built yet. Its changes are on main:
spare cell groups and a `REVISION` register from tie cell pairs in the base
layers, a metal-only ECO stage with its own sign-off configuration, BIST fault
runs in the bench, timing-driven placement for the find path, and a wider
fill keep-out. The ninth pass, a straight build of 6cf6942 from a fresh
clone, ended its recorded sign-off run SIGNOFF FAIL with 25 checks passed:
besides the routing tool row, the port registers' clock spread (0.504 ns
against 0.5 ns) and one shift-mode hold path (-0.004 ns) failed, both left
by the eighth pass's fixes. c2bf77e and eadf794 fix them, and 4cd9cff gives
the `irq` output, the worst setup path (+0.069 ns), more margin; they were
judged on copies of the ninth pass up to detailed routing, not on a full
build (runs/release_1_1.rst). The table below is still release 1.0.1's.

RTL changes after the freeze at ae63409, each for a setup report: the
one-cycle merge (df0a28f, fa28363) for the third pass's -0.289 ns, and the
table queue's head register (a5b25b7) for -1.134 ns at global routing. The
`REVISION` register (4049cb6) came after a tapeout review asked for a
revision that a metal change can step.

| Target | Limit | Measured (seventh pass) | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | sign-off bench, `+test=workload` |
| Bench runs | all pass | 16 of 16 items, 12 runs | sign-off bench |
| RTL assertions | none fires, bad copies rejected | 12 of 12 runs with `--assert`, no assertion fired; `a_head_op` and `a_map_write_latency` each stopped their broken copy | `make bench-assert`, `make bench-assert-bad` |
| Mutants, all modules and control logic | at least 85% and 70% | 26 of 30 (86.7%), 19 of 20 (95%) | sign-off mutants |
| Coverage, lines and branches | 90% each | 100% and 100% (1,223 and 500), eight listed exclusions | sign-off coverage |
| Gate simulation, synthesized and final netlists | all pass | 24 of 24 items: 12 tests on each netlist, four seeds each | sign-off gatesim |
| BIST on the final netlist | every macro passes | `BIST_DONE` 23,056 cycles after `BIST_START`, the bench's BIST checks pass | sign-off gatesim, `+test=bist` |
| Scan shift through every chain, final netlist | all eight chains | 750 x 5 and 749 x 3 flops (5,997), every bit correct | `make scan-shift` |
| Equivalence, final netlist against the RTL | every register and SRAM input proved | equiv 6 of 6; rtl 6 of 6 in the whole run | sign-off equiv and rtl |
| Cells | about 31,000 | 41,526 at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | +0.0575 ns (`fd_source[3]` to `cand_valid[0]`); `irq` output +0.225 ns | sign-off slack |
| Setup with the GDS's fill, every mode and corner | no negative slack | +0.0023 ns (func and bist, slow corner; fill grounded) | `make timing-fill` |
| SPI inputs from the falling edge of `spi_sclk` | no negative slack | setup +7.13 ns (slow), +8.64 ns (fast) | runs/release_1_0_1.rst |
| Hold and removal, every mode and corner | no negative slack | hold +0.079 ns (fast corner), +0.086 ns with fill; removal in shift mode +0.401 ns | sign-off slack, `make timing-fill` |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 | sign-off electrical |
| Clock pin slew, port skew | at most 150 ps, 0.5 ns | 102.23 ps, 0.380 ns; 21 of 21 | sign-off clocks |
| IR drop | 1.6% at the workload's power | 0.347% (4.16 mV on VSS), 0.330% on VDD | sign-off ir |
| Current density | 56% of the LEF limit | 17.74% worst (VSS, Metal5), 22.18% at 1.25 times the power | `make current-density`, runs/grid.rst |
| Power, workload, typical corner | no limit set | 143.4 mW (81.96 mW in the pads) | sign-off power |
| Utilization, routed | 52.5% to 53.5% | 52.93% | `make utilization` |
| Die area | 10.60 to 10.95 mm2 | 10.82 mm2 (3,289.44 um square) | sign-off goals |
| LVS | clean | clean, 29 of 29 items | sign-off lvs |
| DRC | clean | clean, 591 rules and density, no marker | sign-off drc |
| Signal routing | clean, signal wires on Metal1 to Metal5 | 0 opens, shorts and router violations; the 66 signal bond pads on TopMetal2 (tool row) | sign-off routing, `make signal-layers` |
| Hand-off views | every view read back | all read back; timed netlist equal to sign-off at all three corners (0.0575, 2.0519, 2.6767 ns); 8 of 8 broken views rejected | `make views`, `make views-bad` |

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
  grid report (runs/grid.rst, `make grid-report`), all from the seventh pass.
- A rebuild from a fresh clone with an empty `build/` and the release run
  (runs/release_1_0_1.rst).
- A check of every listed tool before `make signoff`, `make views` and `make
  ci` start (`make tools`).
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`.

### Open

- Release 1.1: the straight rebuild from a fresh clone of main, `make
  signoff SIGNOFF_FLAGS=--record`, the release run, the views, the README
  table and the tag `v1.1` are not done. On the ninth pass (6cf6942): 1,921
  spare cells in 113 groups, 53.10% utilization; `REVISION` reads 0x0101 in
  the gate simulation of the final netlist; the ten BIST fault runs pass on
  the RTL and the final netlist; DRC and LVS clean with the wider fill
  keep-out; the scan shift check passes with fc2dfff.
- The ninth pass's sign-off failed the port registers' clock spread and one
  shift-mode hold path. The fixes (c2bf77e, 4cd9cff, eadf794) were judged on
  a copy of the ninth pass up to detailed routing, before its repair rounds
  and ECO stage: sign-off's clock check passed (0.342 ns spread, 86.7 ps
  slew) and shift-mode hold at the fast corner was +0.015 ns. No full build
  holds them yet. Setup with fill on the ninth pass was limited by the `irq`
  output (+0.0328 ns), not by the find path (+0.314 ns); 4cd9cff took the
  `irq` output from -0.485 to -0.213 ns at global routing.
- Paths from the SPI flops into flops on hl_clk through logic, and into the
  synchronizers' first stages, are timed in shift mode by sign-off only; no
  flow repair sees them, and eadf794 delays only the direct ones.
- The metal-only rehearsal ran on the eighth pass's layout, not on a release
  (runs/release_1_1.rst). `[frozen]` and the gate simulation reading
  `REVISION` 0x0102 passed, the added cell failed `[frozen]`, and the mask
  comparison passed. The rehearsal script now runs the stage from the
  release's clone (dbe878a); with it, only the bad input was run, on the
  ninth pass, where `[frozen]` failed the added cell as it must.

- The routing check counts the TopMetal2 bond pads against the top signal
  layer ('tool:' row, tried again on this pass); `make signal-layers` stands
  in. Because of this row the release bars (`--release`) end SIGNOFF FAIL
  (runs/release_1_0_1.rst).
- In release 1.0.1 setup with fill is met by 2.3 ps, and without fill by
  57.5 ps. Fill is timed as grounded, the pessimistic bound, and the
  release timed it at the slow and fast corners only; main times the
  typical corner too. Sign-off's own extraction does not see the fill.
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
| `make metal-eco`, `make eco-base`, `make eco-rehearsal`, `make eco-rehearsal-bad` | a metal-only fix on a released layout (doc/integration.rst); the release rebuilt from its tag; the rehearsal of a `REVISION` step and of a fix that adds a cell |
| `make image-spares` | layout picture with the spare groups highlighted |
| `make timing`, `make count`, `make image`, `make image-routed` | placed timing report, cells per unit, layout pictures |
| `make signoff` | the tool check, the whole flow, the sign-off run, the RTL comparison on its own and the own checks, timing with fill and the assertion run among them |
| `make signoff-rtl` | the RTL comparison alone on the final netlist (`signoff/hitclust_rtl.toml`) |
| `make views`, `make views-bad` | hand-off views in `build/views`, read back; the read-back rejecting broken views |
| `make pad-list-doc`, `make grid-report` | the pad table and the grid report from the final database |

Build results go to `build/`, which you can make a link to a larger disk. A
stage reruns when the content of its inputs changes.
