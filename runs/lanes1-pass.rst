Closure pass at LANES = 1
=========================

This pass rebuilt every level from synthesis at LANES = 1, with the
outlines of the floorplan document (lane pair 172.584 by 74.52 um, check
partition 20.52 by 159.03 um, die 397.8 by 185.2 um). The runs are named
``lp-route-7``, ``check-route-4`` and ``top-route-4``.

Port registers at their pins
----------------------------

The worst path of ``lp-route-6`` was a pin-to-register path,
``rot_data[187]`` into ``rot_word_q[187]_reg`` (-31.4 ps), which has only
one share of the cycle (267 ps). The global placement now starts with each
register that sits right behind a pin fixed at that pin, and releases it
afterwards, so that legalization moves it by a few sites at most. A
register behind an input is the only load of the pin's net, or the only
load behind a single gate. A register in front of an output is found
through at most four buffers or inverters, and may drive other logic as
well, which has the whole cycle. The lane pair has 298 such registers, the
top 375. In ``lp-route-7`` the worst pin-to-register path after the global
route is ``rd_mask[3]`` into ``rd_mask_q[3]_reg``, which its hold buffers
set (see below), not its wire.

Lane pair clock tree
--------------------

Two faults of the tree showed on the lane pair's first run of this pass.

- The SRAM clock pins were hung straight on the nearest leaf net, and two
  of them (25 fF each) shared ``clknet_leaf_0_clk_regs``. The net had
  60 fF and 91 ps of slew with placement parasitics, and the register on it
  172 ps on the global route. Each SRAM clock pin now gets a buffer of the
  leaf's size at the pin, fed from the net that feeds the leaf buffer::

     macro clock u_banks.g_bank\[1\].g_macro\[1\].u_ram.u_ram/clk on ramclk_4 beside leaf clkbuf_leaf_0_clk_regs, 13.2 um from it

- The leaf balance did not converge. The tree builder hangs some registers
  straight on a branch net, beside the buffers of the next level. Those
  registers arrive early, and the balance put a buffer in front of their
  branch, which delayed the latest leaves below it as well::

     leaf balance clk round 0: 753 leaves, 207.5 to 281.8 ps (281.8 at the quantile), mean 254.1
     leaf balance clk round 1: 753 leaves, 237.3 to 303.3 ps (303.3 at the quantile), mean 258.8
     leaf balance clk round 2: 753 leaves, 251.9 to 334.7 ps (334.7 at the quantile), mean 277.7
     leaf balance clk round 3: 753 leaves, 284.4 to 366.1 ps (366.1 at the quantile), mean 307.4
     leaf balance clk: 2075 buffers

  Such registers are now moved behind a buffer of their own::

     leaf balance clk round 0: 753 leaves, 207.5 to 280.4 ps (280.4 at the quantile), mean 257.9
     leaf balance clk round 1: 753 leaves, 235.6 to 280.4 ps (280.4 at the quantile), mean 260.3
     leaf balance clk round 2: 753 leaves, 241.5 to 280.4 ps (280.4 at the quantile), mean 260.6
     leaf balance clk: 80 buffers

The first run was stopped at its clock tree and both fixes went into the
second, which is ``lp-route-7``.

Gated leaves on the global route
--------------------------------

On the global route of ``lp-route-7`` some leaf nets under the collector's
clock gates came out with 260 to 295 ps of slew at the slow corner (46
register clock pins over 60 ps). Their registers lie up to 40 um apart and
the global router gave such a net 217 um of wire, against a bounding box of
about 70 um. We did not find why the router takes that detour, and the
detailed route was started on this global route. Sign-off's clock checks on
the extracted layout are the figures that count.

Check partition
---------------

``check-route-4`` placed the base at 46.9% (``runs/lr1-check-width.rst``),
routed with no violation, and its ECO sized the last setup misses (-31.8 ps
after the detailed route). Its ECO stage ran with the ECO script as of its
first rule change (non-default-rule nets routed again); the script's later
rule for nets that enter an M2 pin on M2 came after, and a rebuild with
``make`` will run it.

``signoff run signoff/exu_check.toml``::

   figures: bench_cycles_per_instruction=16 synth_cells=8280 die_area_um2=3263.3 core_area_um2=2880.1 cell_area_um2=1653.8 wire_length_um=92724 power_mw=5.3384 period_ns=1.0667 setup_slack_ns=0.003782 hold_slack_ns=0.014773 timed_endpoints=9422 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS exu_check: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first run of it failed its structure check only: the list of unread
inputs still named the slot bits of LANES = 2.

Lane pair after its first ECO
-----------------------------

The ECO of ``lp-route-7`` (sizing, 8 hold buffers, and the routing rule of
``runs/eco-route.rst``) routed without a violation. Its sign-off run ended
in SIGNOFF OPEN with three open checks::

   fail output_setup/func/SS: -0.034522 ns (at least 0), u_collector.g_set[3].g_slot[3].g_src[1].word[24]_reg/QN to scan_out[2]; 1 of 193 endpoints miss
   fail slew/func/FF: 19 pins over; worst g_rotated_delay.word[0][101]_reg/SE 0.325 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.053618 ns (at most 0.053335), u_collector.g_set[3].g_slot[3].g_src[1].word[24]_reg/CLK at 0.3463, mean 0.2927
   fail slew/func/TT: 248.63 ps (at most 60), u_collector.g_set[0].g_slot[6].g_src[1].word[24]_reg/CLK; 36 of 6267 pins over

Hold, the bench, equivalence, LVS, DRC, routing, IR and power passed, and
the structure check failed only on the injection lane selects, which one
lane per partition does not read. With them listed, the run on the same
final ends in::

   SIGNOFF OPEN exu_lanepair (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup -34.5 ps on ``scan_out[2]`` alone, hold +2.9 ps, IR 0.72% on
VDD and 0.57% on VSS.

- The output miss and the port-register skew are the same flop: the last
  flop of chain 2, at the north end of its stripe, 70 um from
  ``scan_out[2]`` and on one of the slow gated leaves. The ECO now ends
  every chain at its flop nearest the ``scan_out`` pin where that is
  nearer, and takes out the buffers that carried the old end. On this
  layout the ends moved to 79.7, 40.8, 2.6 and 12.3 um from their pins.
- The clock-pin slew is the detour of the gated leaves above, which the
  detailed route kept. The ECO now puts the sinks of a clock net that are
  over 90 ps at the slow corner behind a BUFx12f of their own at their
  centre: 10 nets, 30 registers.
- The scan-enable slew at the fast corner was under the ECO's 300 ps in the
  flow's extraction. The ECO now sizes drivers to 270 ps.

The second ECO run (same name) started again from the detailed route with
these three steps. It moved the four chain ends, put 30 clock sinks of 10
leaf nets behind their own buffers, and its route reached 0 markers after
six stubborn iterations (about 90 minutes on 6 threads, 5,262 nets that
enter an M2 pin rerouted). Its database was lost: the ECO script was edited
for the top while this run was still going, and OpenROAD reads a script as
it goes, so the edited tail broke the run before it saved. The lane pair's
final is therefore still the first ECO, and its sign-off figures above are
the lane pair's figures of this pass. A rebuild with ``make`` runs the
second ECO's script.

Top
---

``top-route-4`` was placed on the lane pair's global-route views and the
check partition's detailed-route views, with the denser M7 grid
(``runs/ir-drop.rst``), and its clock was drawn as the trunk of
``runs/top-clock.rst``. A first clock tree with the tree builder's H-tree
was made and not kept.

- Clock. On the tree the trunk's leaves lay within 32 ps (599.7 to
  632.2 ps). On the global route they spread from 610.7 to 711.3 ps, with
  the 95th percentile at 702.2 ps, and the route stage's balance took 413
  buffers and brought the top's registers to a mean of 724.4 ps. The
  partitions' pins were then padded to it (2 to 3 buffers each).
- Setup. The global route read -925.4 ps before its repair and -208.9 ps
  after. The worst path runs from ``check_reg[15]_reg`` to
  ``u_issue.blocked_reg``. One of its nets starts in the channel between
  ``u_lp0`` and ``u_lp1`` (76, 102 um) and reaches the west strip at
  (8, 59 um) round the check partition's channel and the north and west
  edges: the repair buffers sit at (97, 104), (184, 127), (184, 182) and
  (6, 183 um), about 500 um of wire where the direct way is about 110 um.
  The global router's M7 use was 7.9%, so this is not congestion. We did
  not find why the net leaves the channel eastward.
- The detailed route ended without a violation. The ECO sized the setup
  misses to -153.4 ps and added 36 hold buffers, but its route ended with
  one M4 spacing marker, between a wire at x = 9.92 um and the outline
  obstruction of ``g_lp[1].u_lp``, after 64 iterations. The stage stops on
  a marker and its database was not written, so the final is the detailed
  route. The ECO now keeps such a database for inspection.

``signoff run signoff/bomarea_exu.toml`` ran on this final with the lane
pair's views and GDS of its first ECO (the second ECO was still routing)::

   fail setup/func/SS: -0.23795 ns (at least 0), check_reg[15]_reg/QN to u_issue.blocked_reg/D; 49 of 10119 endpoints miss, by 6.27 ns in all
   fail hold/func/FF: -0.006565 ns (at least 0), ldret_data[197] to u_load_table.beat_data[1][197]_reg/D; 12 of 10114 endpoints miss, by 0.0298 ns in all
   fail slew/func/SS: 49 pins over; worst output4520/A 0.5781 ns (at most 0.32), output4530/A 0.4857 ns (at most 0.32)
   fail drop/VDD: 1.9913 % (at most 1), 13.9 mV at g_lp[2].u_lp (309.348, 145.557)
   fail drop/VSS: 1.912 % (at most 1), 13.4 mV at g_lp[2].u_lp (309.348, 145.173)

LVS, equivalence with the RTL and the synthesized netlist, the crossings,
the bench, coverage, the structure check and the scan shift of all 24
chains (``scripts/scan_shift.py bomarea_exu``) pass.
