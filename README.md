# uhp_chip

`uhp_chip` is the device end of a USB 2.0 KVM extender, built in IHP SG13G2 with a 128 MHz core. It runs a local high-speed USB host through a UTMI+ Level 3 PHY (a black-box macro) and ships every transaction result to a remote virtual root hub as a raw Ethernet frame on an 8-bit forwarded-clock port; the remote's requests come back the same way. A board microcontroller configures it over SPI. The chip has four asynchronous clock domains (core 128 MHz, utmi 30 MHz, net_rx and net_tx 100 MHz), 12 SRAMs, a pad ring and full scan. It is one flat level, so flat timing across levels of a hierarchy does not apply.

![Routed layout of run 29 (d22e932), release 2.0 with clock gating (make layout-picture): memories and the PHY outlined, standard cells grey, pad ring around.](runs/layout.png)

**Status: release 2.0 is commit c048645, signed off by run 29 (`runs/029_release.rst`).** Release 2.0 is release 1.2's function (revision 2, identity 0x55485002) with the register banks that hold their value in most cycles behind clock gates, to bring the power at the sustained workload to at most 70 mW. 53 gates drive 9,633 of the 12,827 flops (79% of the core's), and each register is written in exactly the cycles it was before (the specification's clock gating section, `runs/027_clock_gating.rst`). The revision 2 sources are main's own, the SPI read line's enable is a flop (design review finding 54), and the revision 2 ECO has left the build. Run 29 (`runs/029_release.rst`) ran `make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"` in a fresh clone of d22e932 with an empty build folder: SIGNOFF PASS (30 groups, DRC and LVS among them) and the project's checks 9 of 9, at 51.45 mW against 94.4 mW for release 1.2. The core skew (0.574 ns) and every memory clock lead (0.309 to 0.392 ns) are met on one layout, which runs 27 and 28 had not reached: the tree now uses leaf clusters of six sinks, and the taps stage sizes up the tree buffers of the late core branches once before it trims the memory taps. `runs/signoff.csv` holds run 29's figures, committed as c048645, where `signoff run --release` then ended SIGNOFF PASS (31 groups, the record 21 of 21), and the hand-off views of run 29's layout were built, read back in 7 of 7 steps and timed flat under the board drive at both corners with no negative slack. Release 1.2 (351b46d) is the release before it. Figures in the first table below come from run 29.

**Release 1.2** is commit 351b46d, revision 2 of the chip, signed off by run 26 (`runs/026_release.rst`): a functional ECO on release 1.1's routed database that releases `spi_miso` while `spi_cs_n` is high (8 cells added, the MISO pad swapped in its slot, 24 nets routed again; `runs/023_eco.rst`, `runs/eco_layout.png`, `runs/eco_pad.png`). `make signoff` in a clean checkout of 351b46d rebuilds release 1.1's layout and the ECO and signs both off; run 26 did that and ended SIGNOFF PASS on both configurations, with the project's checks 13 of 13, and `signoff run --release` passed on both at 351b46d, with the hand-off views read back in 7 of 7 steps. The second table below gives its figures.

Earlier releases: release 1.1 is commit b7f2d5e (run 24, `runs/024_release.rst`), with release 1.0's RTL, the taps stage's setup repair for the kit's cell library revision 0.1.4 and bench cases for four more mutants. Release 1.0 is commit 7c6a6d2 (run 21, `runs/020_signoff.rst`). Release 1.1's hand-off views carry pad nets of 1.64 pF from the flow's extraction; release 1.2's carry 0.1645 pF from the bond pad (`runs/handoff.rst`).

**Die and floorplan.** The die is 2,852 um square (8.134e6 um2, under the goal of 8.15e6), and the core 2,211.8 x 2,211.3 um (4.89 mm2) at a starting utilization of 62.0%. Ten memories stand in facing pairs along the north and south core edges, the two UTMI buffers in a column along the west edge beside the PHY, and the network lane flops in a strip along the east edge (`runs/014_floorplan_square.rst`, `runs/015_die_goal.rst`).

**RTL after the freeze.** The RTL was frozen at fd87108. The freeze was lifted for five changes, each with its reason and check:

- a port change for the die area goal: the two core scan chains became one, so the scan ports are `scan_in[3:0]` and `scan_out[3:0]`, and the north side lost its I/O supply pair, which leaves 27 north pads (7f1d9d3);
- the scheduler's periodic priority: a due periodic pick dropped for want of room in the link's command queue takes the next room ahead of bulk and control for the first 100 us of each microframe, because the bench run `priority` showed an interrupt poll 52.7 us after its SOF on the frozen RTL (0736a79, mended after review in 0aadd5d, with the bench run `waiting_out`);
- reset qualification of every concurrent assertion, and the host channels' arrays packed so that the register check pairs their registers by name (1c86834, 843e3d7). The synthesized netlist of the first is byte for byte unchanged, and the equivalence tool proves the second equal to the netlist before it.
- the host channels' seven one-bit state arrays packed as well, because the register check's reader numbers the bits of an unpacked array from its last element and so paired channel k with channel 19 - k, reading 295 next states as different on run 18 (706c79e). The synthesized netlist is byte for byte unchanged (`runs/register_check.rst`).
- release 2.0: revision 2 in main's sources, its read line enable from a flop, and the clock gates (8d0ce4d, 617eb1a, ca20cf8, 9f50f83). The testbench lock holds revision 2's testbench. The bench passes 12 of 12 and the four-state run passes on the gated RTL, and sign-off proves each layout's netlist equal to its RTL (`runs/027_clock_gating.rst`).

## Targets and results

Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

### Release 2.0 (run 29, c048645, signed off)

| Target (specification) | Measured | Source |
|---|---|---|
| Power at the sustained workload at most 70 mW | 51.45 mW (registers 15.1, clock network 15.4, pads 11.1, memories and PHY 8.7, logic 1.1), against 94.4 mW for release 1.2 (registers 51.6, clock network 21.8); flops behind gates: core 79%, utmi 39%, net_rx 50%, net_tx 61% | sign-off `power` and `goals`; `make gating_report` |
| Core clock 7.8125 ns at the slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.224 ns, both modes, all corners; +0.030 ns on the kit's cell library revision 0.1.4 (taps stage) | sign-off `slack` |
| Hold, 50 ps uncertainty, slow and fast corners | +0.056 ns | same |
| Clock gates' setup and hold in both modes | passed | sign-off `slack` |
| Latency at most 330.415 ns; at least 13 bulk transactions per microframe | 180.35 ns; 13, also with random payload | sign-off `bench` |
| Core clock insertion at most 3.5 ns | 2.632 / 1.302 ns (slow / fast) | `make clock_check` |
| Core clock skew at most 0.6 ns over every sink | 0.574 / 0.395 ns, registers alone 0.278 ns at slow | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 12 of 12, at 0.309 to 0.392 ns | same |
| Network clock skew at most 0.5 ns; lane skew within 0.6 ns | net_rx 0.066 / 0.072 ns, net_tx 0.080 / 0.068 ns; lanes 0.030 / 0.098 ns (receive / transmit) at slow, 0.014 / 0.032 ns at fast | same |
| Revision 2: `spi_miso` released within 50 ns after `spi_cs_n` rises, driven before bit 31 | released at most 31.9 ns after `spi_cs_n` rises, driven at most 31.4 ns after the eighth rising edge (slow, sign-off parasitics) | `make spi_timing` |
| Starting utilization 62%; die area at most 8.15e6 um2 | 62.0%; 8.134e6 um2 | `checks/floorplan_check.py`, sign-off `goals` |
| Static IR drop at most 3% per rail; DC current density | 0.38% on VDD; every grid segment within its LEF limit | sign-off `ir`; `checks/current_density.py` |
| DRC, LVS and antenna | 0 markers (862 rules); 30 of 30; passed | sign-off `drc`, `lvs`, `antenna` |
| Four-state run after reset; shift through every chain | passed; four chains of 11,253, 832, 298 and 444 flops | `make signoff` project checks |
| Mutants and coverage | 27 of 30 and 18 of 20 caught (survivors in `tb/README.rst`); lines 97.4%, branches 95.8% | sign-off `mutants`, `coverage` |
| Planned size about 95,000 cells | 70,084 synthesized, 91,464 after layout | sign-off `size`, `placement` |

### Release 1.2 (run 26, 351b46d, signed off)

Every figure below is from run 26, on release 1.2's layout (the ECO configuration) unless the row names release 1.1's, whose figures in run 26 equal run 24's.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 7.8125 ns at the slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.253 ns, both modes, all corners (+0.036 ns on the kit's cell library revision 0.1.4, taps stage of release 1.1's layout) | sign-off `slack` |
| Hold, 50 ps uncertainty, slow and fast corners | hold slack +0.054 ns | same |
| Latency, end of a good USB data packet to the first frame byte: at most 330.415 ns | 180.35 ns | bench run `latency` in sign-off `bench` |
| Sustained bulk traffic: at least 13 transactions of 512 bytes per microframe | 13, also with random payload | bench run `workload` |
| Periodic polls in their microframe, ahead of bulk and control | every poll in its microframe, the last 30.3 us after the SOF, also after a core reset alone | bench run `priority` |
| Lane skew within 0.6 ns at both corners | receive 0.023 / 0.027 ns, transmit 0.336 / 0.098 ns (slow / fast), release 1.1's layout | `make clock_check` on the sign-off parasitics; `make lane_skew` writes the per-lane report at each corner (`runs/lane_skew.rst`) |
| Core clock insertion at most 3.5 ns from its pad | 2.425 / 1.166 ns, release 1.1's layout, whose clock tree the ECO keeps (sign-off `frozen`) | `make clock_check` |
| Core clock skew at most 0.6 ns over every sink, SRAM clock pins included | 0.562 / 0.349 ns; registers alone 0.289 ns at slow | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 12 of 12, at 0.325 to 0.362 ns | same |
| Network clock skew at most 0.5 ns | net_rx 0.044 / 0.050 ns, net_tx 0.053 / 0.033 ns | same |
| Revision 2: `spi_miso` at high impedance within 50 ns after `spi_cs_n` rises, driven in time for bit 31 at the eighth falling edge of `spi_sclk` | released at most 24.5 ns after `spi_cs_n` rises, driven at most 32.4 ns after the eighth rising edge (ECO layout, slow corner); bench cases for a shared line, the minimum high time and each reset in mid-read pass | `make eco_spi_timing` (the specification's revision 2 checks), sign-off `bench` on the patched copy |
| Revision 2 ECO: no start cell moved or removed, few cells added and nets routed again | 8 cells added, 0 removed, 1 resized (the pad), 0 moved, 24 nets routed again (goals at most 10, 0, 1, 0 and 30) | sign-off `frozen` and `goals` |
| Starting utilization 62% | 62.0% | `checks/floorplan_check.py` |
| Die area at most 8.15e6 um2, square die, core under 7 mm2 | 8.134e6 um2 (2,852 um square), core 4.89 mm2 | sign-off `goals` |
| Static IR drop at most 3% per rail | 0.76% on VDD (9.17 mV), 0.61% on VSS, with the pads as sources | sign-off `ir` |
| Grid within the LEF's DC current density limits | passes; worst segment 36% of the Metal1 limit | `checks/current_density.py` in `make signoff` |
| Power at the sustained workload | 94.4 mW | sign-off `power` |
| Planned size about 95,000 cells, channel count 4 to 20 | 70,546 synthesized cells at CHANNELS = 20 (the top of the range) in the patched copy, 87,770 after layout (release 1.1: 70,104 and 87,762) | sign-off `size` and `placement` |

The synthesized cell count is sign-off's `size` figure. For release 1.2 it comes from a fresh synthesis of the patched copy, which sign-off's RTL checks compare with; the layout itself is release 1.1's netlist with 8 cells added. For release 1.1, synthesis prints 70,135 for the same netlist because it also counts the 12 memories, the PHY and the 18 supply pads, which sign-off leaves out. Sign-off judges its size limit on 65,056 cells, without the buffers, the digital pads and the tie cells (`tools/README.rst`).

## What is closed and what is open

Release 2.0, in run 29 on d22e932 (fresh clone, empty build folder) and its release run at c048645: every sign-off group passed (DRC with no marker on 862 rules, the kit's extra ones included, LVS 30 of 30, antenna, routing, equivalence, the register check, gate-level simulation, crossings, slack in both modes at every corner with the clock gates' checks, power, IR drop, electrical limits, coverage, mutants, and the goals with power at most 70 mW among them), and the project's checks passed 9 of 9: the verdict, the floorplan and scan targets, slack and router markers against the pending list (which lists nothing), TopMetal2 spacing, clock and lane skew at both corners (core skew 0.574 ns and every memory lead in its window), DC current density, the four-state run and the shift through all four routed chains. `signoff/pending` holds no row. The strict antenna deck found no marker on release 2.0's GDS (`runs/antenna_strict.rst`, outside `make signoff` and CI). CI (`.ci/run`) passed 8 of 8 in a fresh clone of 79b6d52, with the same layout through the taps stage. Open for release 2.0:

- `signoff run --release` leaves the kit's extra DRC rules out for a design of over 10,000 cells; the `make signoff` run ran them on the same GDS and found no marker.
- The memory leads keep little margin: `u_bulk_ring` and `u_frame_rx1` lead their flops by 0.309 ns against the 0.3 ns floor, and the core skew has 0.026 ns to spare. The registers lie 0.278 ns apart, against 0.289 ns for release 1.2's ungated tree.
- The tree builder made no copy of a gate, though it may (the specification's clock gating section): each gate drives its whole bank from one place.
- Setup on the kit's cell library revision 0.1.4 is +0.030 ns on the taps stage, from OpenROAD on sign-off's extraction, not a sign-off figure.
- Mutant survivors 4, 17 and 27 (all) and 94 and 108 (control), each with its reason in `tb/README.rst`. The testbench is locked for this release, so their cases come after it; `signoff/pending` holds no row for them because the mutants group passed its bars and sign-off takes no row under which nothing fails. The bench runs took 37.4 s of simulation in run 29's sign-off, against the 40 s guideline.
- Global route overflow: 476 gcell edges, 14 of them in the gaps between memories (finding 15 unmet; `runs/congestion_029.png`). The router finished with no marker.

Release 1.2, in run 26:

Closed in run 26, on both configurations: every sign-off group, among them DRC with no marker (862 rules, the kit's extra ones included), LVS (29 of 29 for release 1.1, 30 of 30 for the ECO), routing with no signal above Metal5 and no router marker, antenna, crossings, equivalence of the final netlist with the synthesized one, the register check against the RTL (12,823 of 12,823 next states proved; for the ECO against the patched RTL), gate-level simulation, electrical limits (19 of 19), slack in both modes at every corner, power, IR drop, coverage (lines 97.4%, branches 96.3%), mutants (29 of 30 caught, 19 of 20 in control logic), the die area goal, the frozen check of the ECO against release 1.1's layout with its goals, and the record of `runs/signoff.csv`. All 13 of the project's own checks passed: the floorplan and scan targets (62.0%), slack and router markers against the pending list, TopMetal2 spacing, clock and lane skew at both corners, DC current density, a four-state run after reset and a shift through all four routed scan chains on release 1.1's layout, and TopMetal2 spacing, the four-state run and the shift through the chains on the ECO's. The hand-off views of both layouts were built and read back in 7 of 7 steps (`runs/handoff.rst`). The strict antenna deck, which also judges the memories' inputs, found no marker on either GDS (`runs/antenna_strict.rst`, outside `make signoff` and CI for its 29 minutes). CI runs the bench, coverage and mutants beside the flow through detailed routing and the taps stage, then the early sign-off, the floorplan, slack and clock checks, and proves the final netlist before fill equal to the RTL. At release 1.2 it also applied the revision 2 ECO and proved its netlist equal to the patched RTL.

Open, and not judged by sign-off:

- Global route overflow: 1,627 gcell edges, 136 of them in the gaps between memories, 132 of those in the corridor between the north UTMI buffer and the descriptor mirror (`runs/congestion_018.png`, the same routes as runs 21 and 24). The design review's finding 15 asks for none in the gaps. Nine changes were tried and none was taken (`runs/gap_overflow.rst`). The router finished with no marker.
- The bond pads meet their I/O cells where the kit's recommended pad rules (Pad.fR, with Pad.d1R, Pad.kR and Pad.gR) want a gap: 876 markers inside the pad cells, which sign-off does not count. Overlapping the pad with the cell broke Pad.gR and the TopVia2 enclosure; a gap with a bridge broke the router's maximum width rule and extraction. The `--release` runs leave the kit's extra DRC rules out for a design of over 10,000 cells; the `make signoff` runs ran them and found no marker.
- Mutants 17 (all) and 106 (control) survive. Each changes nothing the pins can see, for the reasons that `tb/README.rst` gives. The bench's twelve runs take 31 to 48 s of CPU time, by the machine's load, against sign-off's guideline of 40 s. Sign-off gave no note on their time in run 26 (35.3 s and 25.8 s of simulation). The cover points that show the runs for mutants 0 and 97 reach their cases are bound in by `tb/run.sh` (`make bench`) only, because sign-off's bench must not reach inside the chip.
- Sign-off times the standard cells with the ORFS platform's copy of the kit's Liberty (revision 0.1.3), and the flow with the kit's own (revision 0.1.4), which adds each input pin's capacitance range (the specification's section on cell library revisions). Release 1.1 meets setup on both, but its slack on revision 0.1.4 (+0.036 ns) is the taps stage's, from OpenROAD on sign-off's extraction, and not a sign-off figure. It was not measured again on the ECO's layout.
- The hand-off SPEF's 52 pad nets are a model: each carries its bond pad's capacitance from the technology LEF (0.1645 pF before the corner's scaling), which lies between the Metal2 plate alone (0.101 pF) and all six plates counted apart (0.345 pF). Sign-off's extraction has no pad nets, and no field solver was run. Release 1.1's views carry 1.64 pF from the flow's extraction, which counts each of the bond pad's stacked plates against the substrate; with them, flat timing under the SDC's board drive read the transmit lanes' hold at slow as -0.435 ns, and with the model +0.866 ns (on release 1.1's layout, `runs/handoff.rst`). `make handoff_board` times release 1.2's views flat under the board drive at both corners: every group passes, transmit hold at slow +0.866 ns (`runs/handoff.rst`).
- The route stage's summary reads a hold miss of 0.339 ns on the forwarded transmit lanes at the slow corner, because the router's extraction puts each bond pad on its port's net. The taps stage reads +0.911 ns on the same path with sign-off's extraction, and the flow checks read the taps stage's summary.
- The routed repair runs without its limit repair, which stopped the layout tool with an internal error in run 17 (`tools/README.rst`), so slew and capacitance limits rest on the margins kept in the repair on global routes. The route stage now fails if that session stops at all.
- The PHY views are assumptions, and no capture patterns exist for scan (`doc/integration.rst`).

The documents are in `doc/`: the specification, the interface document, the protocol models, the design review table and the integration notes for package and board (`doc/integration.rst`). Runs and their records are in `runs/`, with a table in `runs/runs.rst`.

## Building and checking

You need the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in `tools/README.rst`, which also says which tool runs each step. The project's own checks are in `checks/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI run: sign-off lock, design, bench, coverage and mutants beside the flow at full size through detailed routing and the taps stage, then the early sign-off, the floorplan, slack and clock checks and the equivalence of the last stage's netlist with the RTL |
| `make bench` | the twelve testbench runs |
| `make route` | synthesis to detailed routing in `build/flow` |
| `make taps` | the memory clock taps set again on the routed layout, on sign-off's extraction (the specification's clock tree section) |
| `make signoff` | the layout to GDS, then `signoff run` on `signoff/uhp_chip.toml` and the project's own checks of the layout; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. In a clean checkout of c048645 it rebuilds release 2.0, of 351b46d release 1.2 |
| `make xcheck`, `make scan_shift`, `make equiv` | the four-state run after reset, a shift through every chain of a layout's netlist (`SCAN_STAGE`, `place` by default) and the equivalence of a layout's netlist with the RTL (`EQUIV_STAGE`, `place` by default) |
| `make spi_timing` | timing of the SPI read line's enable in both modes at both corners, on the synthesized netlist, or on a layout's with `SPI_TIMING_NETLIST` and `SPI_SPEF_DIR` (the specification's timing of the enable) |
| `make handoff`, `make handoff_check` | GDS, LEF, Liberty and SPEF at each corner, netlist and the SDC of each mode, and their read-back check |
| `make handoff_board` | flat timing of the hand-off views under the board drive at both corners, each in a session of its own |
| `make gating_report`, `make gate_activity` | flops behind clock gates by domain and each gate's spread on a stage's layout, and the share of clock edges each gate passed in sign-off's workload |
| `make antenna_strict` | the strict antenna deck on the GDS (about 30 minutes); `make antenna_strict_test` runs it on a bad input |
| `make lane_skew` | the per-lane skew report at each corner, on the sign-off parasitics |
| `make memory_paths`, `make congestion_map` | SRAM read setup and input hold, and global route overflow by region, for the records |
| `make layout-picture` | `runs/layout.png` from the routed layout |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
