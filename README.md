# uhp_chip

`uhp_chip` is the device end of a USB 2.0 KVM extender, built in IHP SG13G2 with a 128 MHz core. It runs a local high-speed USB host through a UTMI+ Level 3 PHY (a black-box macro) and ships every transaction result to a remote virtual root hub as a raw Ethernet frame on an 8-bit forwarded-clock port; the remote's requests come back the same way. A board microcontroller configures it over SPI. The chip has four asynchronous clock domains (core 128 MHz, utmi 30 MHz, net_rx and net_tx 100 MHz), 12 SRAMs, a pad ring and full scan. It is one flat level, so flat timing across levels of a hierarchy does not apply.

![Routed layout of release 1.0 (run 21): memories and the PHY outlined, standard cells grey, pad ring around](runs/layout.png)

**Status: release 1.0, signed off.** Release 1.0 is commit 7c6a6d2. Its release run (run 21, `runs/020_signoff.rst`) started from a fresh clone with an empty build folder, built the chip to GDS, and ended SIGNOFF PASS both under `make signoff` (30 groups passed, frozen, levels, faults and record not applicable) and under `signoff run signoff/uhp_chip.toml --release` (31 groups passed). The project's own checks after it passed 9 of 9, `make handoff_check` passed 7 of 7 on its views, and the sign-off pending list is empty. Sign-off times the standard cells with the platform's Liberty revision 0.1.3; on the kit's newer revision 0.1.4 release 1.0 misses setup on one core path by 0.118 ns. After the release, the taps stage repairs that path (b68815e, run 22, `runs/022_setup_repair.rst`: worst setup +0.038 ns on revision 0.1.4, +0.253 ns on 0.1.3), checked by six sign-off groups and the clock check only. No whole sign-off has run on a layout after release 1.0. The figures on this page come from run 21 unless a row says otherwise. Later commits add the taps stage's setup repair (run 22), bench checks for control mutants 91 and 109, and CI through the taps stage, and change records and documents; a local CI run of 56c524e passed 8 of 8 in 26 minutes.

**Die and floorplan.** The die is 2,852 um square (8.134e6 um2, under the goal of 8.15e6), and the core 2,211.8 x 2,211.3 um (4.89 mm2) at a starting utilization of 62.0%. Ten memories stand in facing pairs along the north and south core edges, the two UTMI buffers in a column along the west edge beside the PHY, and the network lane flops in a strip along the east edge (`runs/014_floorplan_square.rst`, `runs/015_die_goal.rst`).

**RTL after the freeze.** The RTL was frozen at fd87108. The freeze was lifted for four changes, each with its reason and check:

- a port change for the die area goal: the two core scan chains became one, so the scan ports are `scan_in[3:0]` and `scan_out[3:0]`, and the north side lost its I/O supply pair, which leaves 27 north pads (7f1d9d3);
- the scheduler's periodic priority: a due periodic pick dropped for want of room in the link's command queue takes the next room ahead of bulk and control for the first 100 us of each microframe, because the bench run `priority` showed an interrupt poll 52.7 us after its SOF on the frozen RTL (0736a79, mended after review in 0aadd5d, with the bench run `waiting_out`);
- reset qualification of every concurrent assertion, and the host channels' arrays packed so that the register check pairs their registers by name (1c86834, 843e3d7). The synthesized netlist of the first is byte for byte unchanged, and the equivalence tool proves the second equal to the netlist before it.
- the host channels' seven one-bit state arrays packed as well, because the register check's reader numbers the bits of an unpacked array from its last element and so paired channel k with channel 19 - k, reading 295 next states as different on run 18 (706c79e). The synthesized netlist is byte for byte unchanged (`runs/register_check.rst`).

## Targets and results

Slow is 1.08 V and 125 C, fast 1.32 V and -40 C. Every figure below is from run 21.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 7.8125 ns at the slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.102 ns, both modes, all corners | sign-off `slack` |
| Hold, 50 ps uncertainty, slow and fast corners | hold slack +0.054 ns | same |
| Latency, end of a good USB data packet to the first frame byte: at most 330.415 ns | 180.35 ns | bench run `latency` in sign-off `bench` |
| Sustained bulk traffic: at least 13 transactions of 512 bytes per microframe | 13, also with random payload | bench run `workload` |
| Periodic polls in their microframe, ahead of bulk and control | every poll in its microframe, the last 30.3 us after the SOF, also after a core reset alone | bench run `priority` |
| Lane skew within 0.6 ns at both corners | receive 0.023 / 0.027 ns, transmit 0.336 / 0.098 ns (slow / fast) | `make clock_check` on the sign-off parasitics; `make lane_skew` writes the per-lane report at each corner (`runs/lane_skew.rst`) |
| Core clock insertion at most 3.5 ns from its pad | 2.425 / 1.166 ns | `make clock_check` |
| Core clock skew at most 0.6 ns over every sink, SRAM clock pins included | 0.563 / 0.349 ns; registers alone 0.289 ns at slow | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 12 of 12, at 0.325 to 0.362 ns | same |
| Network clock skew at most 0.5 ns | net_rx 0.044 / 0.050 ns, net_tx 0.053 / 0.033 ns | same |
| Starting utilization 62% | 62.0% | `checks/floorplan_check.py` |
| Die area at most 8.15e6 um2, square die, core under 7 mm2 | 8.134e6 um2 (2,852 um square), core 4.89 mm2 | sign-off `goals` |
| Static IR drop at most 3% per rail | 0.76% on VDD (9.17 mV), 0.61% on VSS, with the pads as sources | sign-off `ir` |
| Grid within the LEF's DC current density limits | passes; worst segment 36% of the Metal1 limit | `checks/current_density.py` in `make signoff` |
| Power at the sustained workload | 94.4 mW | sign-off `power` |
| Planned size about 95,000 cells, channel count 4 to 20 | 70,104 synthesized cells at CHANNELS = 20 (the top of the range), 87,759 after layout | synthesis and sign-off `placement` |

## What is closed and what is open

Closed in run 21: every sign-off group, among them DRC with no marker, LVS (29 of 29), routing with no signal above Metal5 and no router marker, antenna, crossings, equivalence of the final netlist with the synthesized one, the register check against the RTL, gate-level simulation, electrical limits (19 of 19), slack in both modes at every corner, power, IR drop, coverage (lines 97.2%, branches 96.1%), mutants (28 of 30 caught, 16 of 20 in control logic), the die area goal and the record of `runs/signoff.csv`, which now holds run 21's figures. All of the project's own checks passed: the floorplan and scan targets (62.0%), slack and router markers against the pending list, TopMetal2 spacing, clock and lane skew at both corners, DC current density, a four-state run after reset and a shift through all four routed scan chains. The hand-off views were built from the released layout and read back in 7 of 7 steps (`runs/handoff.rst` gives the check, run on run 18's layout). CI runs the bench, coverage and mutants beside the flow through detailed routing and the taps stage, then the early sign-off, the floorplan, slack and clock checks, and proves the final netlist before fill equal to the RTL.

Open, and not judged by sign-off:

- Global route overflow: 1,627 gcell edges, 136 of them in the gaps between memories, 132 of those in the corridor between the north UTMI buffer and the descriptor mirror (`runs/congestion_018.png`, the same routes as run 21). The design review's finding 15 asks for none in the gaps. Nine changes were tried and none was taken (`runs/gap_overflow.rst`). The router finished with no marker.
- The bond pads meet their I/O cells where the kit's recommended pad rules (Pad.fR, with Pad.d1R, Pad.kR and Pad.gR) want a gap: 876 markers inside the pad cells, which sign-off does not count. Overlapping the pad with the cell broke Pad.gR and the TopVia2 enclosure; a gap with a bridge broke the router's maximum width rule and extraction. The kit's extra DRC rules were not run, by sign-off's rule for a release of over 10,000 cells.
- The register check of run 21 proved 12,858 of 13,127 next-state points of the 12,823 registers and let 269 rest on 64 random runs of 20,000 cycles, which found no difference and pass. Run 20 proved every point; why run 21 did not was not found.
- Mutants 0 and 17 survive, for reasons given in `tb/README.rst`. Of the four survivors of run 21's control draw, 91 and 109 are caught since by new checks in the runs `usb_errors` and `periodic` (a partial sign-off of design, bench and mutants on 5bcaa8e: 18 of 20 in control logic, 28 of 30 in all). Mutant 97 has no test, since no run lines up a descriptor load with channel 7's issue in one cycle, and 106 changes nothing the pins can see (`tb/README.rst`). The bench's twelve runs take 31 to 44 s of CPU time, by the machine's load (31 s on an idle machine at 6009f57), against sign-off's guideline of 40 s.
- Sign-off times the standard cells with the ORFS platform's copy of the kit's Liberty (revision 0.1.3), and the flow with the kit's own (revision 0.1.4), which adds each input pin's capacitance range. On revision 0.1.4, with sign-off's own parasitics, release 1.0 misses setup at the slow corner by 0.118 ns on one core path (`take_entry[1]` to `offer_bulk_done[8]`, +0.102 ns on 0.1.3), and meets hold at +0.041 ns (the specification's section on cell library revisions). The taps stage repairs it since b68815e, but that layout has had six sign-off groups and the clock check only (run 22). The hand-off SPEF comes from the flow's extraction, not sign-off's.
- The flow's stage summaries report hold from the first path of one path group, so on run 21 they printed a reset removal check (0.326 ns at fast) where the worst hold is 0.041 ns.
- The routed repair runs without its limit repair, which stopped the layout tool with an internal error, so slew and capacitance limits rest on the margins kept in the repair on global routes.
- The PHY views are assumptions, and no capture patterns exist for scan (`doc/integration.rst`).

The documents are in `doc/`: the specification, the interface document, the protocol models, the design review table and the integration notes for package and board (`doc/integration.rst`). Runs and their records are in `runs/`, with a table in `runs/runs.rst`.

## Building and checking

You need the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in `tools/README.rst`, which also says which tool runs each step. The project's own checks are in `checks/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI run: sign-off lock, design, bench, coverage and mutants beside the flow at full size through detailed routing and the taps stage, then the early sign-off, the floorplan, slack and clock checks, and equivalence |
| `make bench` | the twelve testbench runs |
| `make route` | synthesis to detailed routing in `build/flow` |
| `make taps` | the memory clock taps set again on the routed layout, on sign-off's extraction (the specification's clock tree section) |
| `make signoff` | the whole chip to GDS, then `signoff run signoff/uhp_chip.toml` and the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make handoff`, `make handoff_check` | GDS, LEF, Liberty and SPEF at each corner, netlist and the SDC of each mode, and their read-back check |
| `make lane_skew` | the per-lane skew report at each corner, on the sign-off parasitics |
| `make memory_paths`, `make congestion_map` | SRAM read setup and input hold, and global route overflow by region, for the records |
| `make layout-picture` | `runs/layout.png` from the routed layout |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
