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
whole core. runs/spares.png shows the spare cell groups of the same pass.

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

Release 1.1 is commit bda01e1 (tag `v1.1`); release 1.0.1 was 91d325a (tag
`v1.0.1`) and release 1.0 a8d027c (tag `v1.0`). Release 1.1 is not signed
off: its recorded sign-off run ends SIGNOFF OPEN with 28 checks passed and
one open, the routing check, whose only miss is the 66 bond pads on TopMetal2
('tool:' row in signoff/pending). It was built in one straight build of
bda01e1 from a fresh clone with an empty `build/`, the eleventh full pass:
the flow, `make signoff SIGNOFF_FLAGS=--record` (which renewed
runs/signoff.csv), the release run, `make views` and `make views-bad`
(runs/release_1_1.rst). Every figure below comes from that pass. Commits
after bda01e1 change only documents and records.

Release 1.1 adds 1,921 spare cells in 113 groups and a `REVISION` register
(0x0101) from 16 tie cell pairs to the base layers, a metal-only ECO stage
(`make metal-eco`) with its own sign-off configuration, ten BIST fault runs
in the bench, and margin on the find path. A metal-only rehearsal on release
1.1 stepped `REVISION` to 0x0102 and passed `[frozen]`; a fix that adds a
cell failed it.

RTL changes after the freeze at ae63409, each for a setup report: the
one-cycle merge (df0a28f, fa28363) for the third pass's -0.289 ns, and the
table queue's head register (a5b25b7) for -1.134 ns at global routing. The
`REVISION` register (4049cb6) came after a tapeout review asked for a
revision that a metal change can step.

| Target | Limit | Measured (eleventh pass, release 1.1, bda01e1) | Source |
|---|---|---|---|
| Throughput, workload | at most 2.0 cycles per hit | 2.000 (9,000 cycles for 4,500 hits) | sign-off bench, `+test=workload` |
| Bench runs | all pass | 16 of 16 items, 12 runs | sign-off bench |
| RTL assertions | none fires, bad copies rejected | 12 of 12 runs with `--assert`, no assertion fired; `a_head_op` and `a_map_write_latency` each stopped their broken copy | `make bench-assert`, `make bench-assert-bad` |
| Mutants, all modules and control logic | at least 85% and 70% | 27 of 30 (90%), 20 of 20 (100%) | sign-off mutants |
| Coverage, lines and branches | 90% each | 100% and 100% (1,229 and 507), six listed exclusions | sign-off coverage |
| Gate simulation, synthesized and final netlists | all pass | 24 of 24 items: 12 tests on each netlist, four seeds each | sign-off gatesim |
| BIST on the final netlist | every macro passes | `BIST_DONE` 23,056 cycles after `BIST_START`, the bench's BIST checks pass | sign-off gatesim, `+test=bist` |
| Scan shift through every chain, final netlist | all eight chains | 750 x 5 and 749 x 3 flops (5,997), every bit correct | `make scan-shift` |
| Equivalence, final netlist against the RTL | every register and SRAM input proved | equiv 6 of 6; rtl 6 of 6 in the whole run | sign-off equiv and rtl |
| Cells | about 31,000 | 41,643 logic cells at `N_CLUSTERS` = 48 (34% over) | runs/first_synthesis.rst |
| Setup, func and bist, slow corner | no negative slack | +0.3059 ns (`irq` output); find path +0.6521 ns (`make find-path`) | sign-off slack |
| Setup with the GDS's fill, every mode and corner | no negative slack; +0.10 ns target at the slow corner | +0.1546 ns (func and bist, slow corner, `mo_valid` to the table queue; fill grounded); typical +2.3365, fast +2.8699; find path +0.3206 | `make timing-fill` |
| SPI inputs from the falling edge of `spi_sclk` | no negative slack | setup +7.13 ns (slow), +8.64 ns (fast) | runs/release_1_0_1.rst |
| Hold and removal, every mode and corner | no negative slack | hold +0.0496 ns (fast corner), +0.0533 ns with fill; removal in shift mode +0.563 ns | sign-off slack, `make timing-fill` |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 | sign-off electrical |
| Clock pin slew, port skew | at most 150 ps, 0.5 ns | 89.15 ps, 0.350 ns; 21 of 21 | sign-off clocks |
| IR drop | 1.6% at the workload's power | 0.313% (3.75 mV) | sign-off ir |
| Current density | 56% of the LEF limit | 17.74% worst (VSS, Metal5), 22.18% at 1.25 times the power | `make current-density`, runs/grid.rst |
| Power, workload, typical corner | no limit set | 142.7 mW (81.94 mW in the pads) | sign-off power |
| Utilization, routed | 52.5% to 53.5% | 53.06% | `make utilization` |
| Die area | 10.60 to 10.95 mm2 | 10.84 mm2 (3,292.38 um square) | sign-off goals |
| LVS | clean | clean, 29 of 29 items | sign-off lvs |
| DRC | clean | clean, 591 rules and density, no marker | sign-off drc |
| Signal routing | clean, signal wires on Metal1 to Metal5 | 0 opens, shorts and router violations; the 66 signal bond pads on TopMetal2 (tool row) | sign-off routing, `make signal-layers` |
| Spare cells | at least 1% of the cells, every point within 200 um of a group | 1,921 in 113 groups, 1,356 logic (2.32% of 58,495), 24,193 um2, largest distance 168.1 um; 1,953 spare and tie-pair cells unchanged in ten databases | `make spare-cells`, `make spare-stages` |
| `REVISION` | read back on the RTL and the final netlist, from tie pairs found by name | 0x0101 from 16 pairs side by side; read in the bench and in the gate simulation of the final netlist | `make revision-pairs`, sign-off bench and gatesim |
| BIST fault runs | every macro kind, both FIFO ports, every byte lane flagged | 10 of 10: `BIST_FAIL` holds the faulty macro's bit alone, `STATUS` pass bit 0, the core clusters after; RTL and both netlists | sign-off bench and gatesim, `+test=bist` |
| Metal-only rehearsal | `[frozen]` passes, bad input fails | 0x0101 to 0x0102 in metal: frozen 10 of 10, gatesim 24 of 24, slack 63 of 63, DRC clean, LVS 29 of 29; the added cell failed frozen | `make eco-rehearsal`, `make eco-rehearsal-bad` |
| Hand-off views | every view read back | all read back; timed netlist equal to sign-off at all three corners (0.3059, 2.3672, 2.8918 ns); every broken view rejected | `make views`, `make views-bad` |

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
  grid report (runs/grid.rst, `make grid-report`); the views and pad table from release 1.1, the grid report as committed from the seventh pass.
- A rebuild from a fresh clone with an empty `build/` and the release run
  (runs/release_1_1.rst).
- A check of every listed tool before `make signoff`, `make views` and `make
  ci` start (`make tools`).
- The project's own checks, each seen to fail on a bad input and each run by
  `make signoff`.

### Open

- The metal-only rehearsal on release 1.1 ran DRC and LVS (both clean) in a
  sign-off run of their own, after its other checks. Its figures line reads `cells_added=2 cells_removed=2` while
  `[frozen]`'s `base_layers` passed; that count is not explained yet.
- Paths from the SPI flops into flops on hl_clk through logic, and into the
  synchronizers' first stages, are timed in shift mode by sign-off only; no
  flow repair sees them, and the flow delays only the direct ones.
- Setup with fill is +0.1546 ns at the slow corner; fill is timed as
  grounded, the pessimistic bound. Sign-off's own extraction does not see
  the fill.
- The routing check counts the TopMetal2 bond pads against the top signal
  layer ('tool:' row, tried again on this pass); `make signal-layers` stands
  in. Because of this row the release bars (`--release`) end SIGNOFF FAIL
  (runs/release_1_1.rst).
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
