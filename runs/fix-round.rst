Layout round for the AHB reset release, the load-beat hold and the shift constraints
=====================================================================================

Three faults changed the top's RTL and every level's constraints:

- A transfer that an AHB-Lite master on the same ``hresetn`` started at the
  first ``hclk`` edge after the pin rose ended with OKAY without being
  performed, because the slave left reset only when the two-flop
  synchronizer released it. ``77ea44a`` releases the AHB side from the pin
  and keeps the assertion through the synchronizer; ``07914df`` times
  ``hresetn`` as a bus input.
- A load into a bank that a release wrote in every frame waited without
  bound, and blocked every other load behind it in the beat buffer.
  ``789110d`` holds new instructions at issue while a buffered beat has been
  refused its bank for a frame's write cycles.
- The shift-mode SDCs held ``scan_en`` at 1 on the port, and OpenSTA stops
  the clock of a clock gate whose SE is held at 1, so the registers behind
  the lane pair's clock gates were untimed in that mode. ``3a6ae18`` holds
  the SE pins of the scan flops instead and leaves the gates' SE free, and
  the hand-off check fails on any unconstrained endpoint.

The machine that held the earlier build folders was replaced, so every
level of both revisions is built again from a clean clone.

Shift constraints
-----------------

``flow/lib`` never reads the shift branch of an SDC, so the flow's stages
are the same as before; the difference shows only in a session that reads
the SDC in mode ``shift``. A session on the clean lane pair's placed
database (``5_place``, scan inserted), estimated parasitics, slow corner:

.. list-table::
   :header-rows: 1

   * - SDC
     - mode ``func``
     - mode ``shift``
   * - as at ``bb2f1f4`` (case on the port)
     - 0 unconstrained endpoints
     - 4,628 (4,625 scan inputs behind the clock gates, ``scan_out[0]`` to
       ``scan_out[2]``)
   * - ``3a6ae18`` (case on the scan flops' SE pins)
     - 0
     - 0

The check partition has no clock gate and reads 0 in both modes with either
SDC. A kit clock gate feeding two ``SDFHx1`` flops, read in a plain sta
session with input and output delays, leaves ``r2/SI`` and the output
unconstrained with the case on the port and nothing with the case on the
flops.

The early sign-off run on the synthesized top then failed ``sdc`` (19 of
21): in both modes no ``[[timing.port]]`` entry gave ``hresetn`` an input
budget, and in mode ``shift`` none gave one to ``scan_en``, which the old SDC
held constant. ``8342ea3`` adds both (2.0 ns, the AHB-Lite budget, and
0.2 ns, as in the partitions), and the early run passes ``sdc`` (21 of 21).
The lane pair's early run on the clean ``5_place`` passes ``sdc`` (20 of 20)
and ``constrained`` (19 of 19).

ECO
---

The shuffle revision's lane pair of the second clean rebuild missed output
setup by 14.0 ps on ``op_data[93]``: its second ECO round had sized up
``op_data[94]_reg``, whose scan input loads that output's net, on placement
estimates (+10.4 ps), and no round looked at the result again. ``ea7c7e7``
adds a third round (``11_eco``) on the second round's own extraction. It
repairs only a setup miss below 0 ps, a hold miss or a pin over the rounds'
slew limit, and otherwise keeps the layout.

The base top's threshold swap list of ``1587056`` named a cell of the
clean-1227b top, which a new synthesis of the changed RTL does not keep.
It moves to ``eco/retired`` with the shuffle lane pair's earlier swap patch.

Runs
----

The clean clone ``clean-1228`` was made at ``3a6ae18`` and brought to
``ea7c7e7`` before any stage past placement ran, and to ``32897e5`` before
the top started. The partitions' inputs are the same at all three. The
revision's partitions were started beside the base's, on the base's
power-grid stage as their frozen floorplan instead of its final stage: the
die, rows, macros, pins and placement blockages are fixed at the floorplan
and never move afterwards, and ``scripts/compare_revisions.py`` compares the
final layouts.

Runs, in the order they were started on 15 cores (the two lane pairs'
detailed routes, the revision's check partition and, for 32 minutes, a
local CI run shared the machine, at a load of 24 to 38):

.. list-table::
   :header-rows: 1

   * - level
     - command in ``clean-1228``
     - result
   * - check partition, base
     - ``make LEVEL=exu_check final gds abstract``
     - the first ECO round routed 31 nets again for its changes, and the
       second and third kept the layout; ``signoff run
       signoff/exu_check.toml -j 4``: SIGNOFF PASS, 26 passed, setup
       +11.3 ps, hold +17.6 ps, cell area 1,659.8 um\ :sup:`2`, ``record``
       passed against ``check-route-5``. The figures are those of
       ``clean-1227b`` to the tenth: the partition's inputs in the flow's
       mode did not change.
   * - check partition, shuffle
     - ``make -C build/rev/shuffle LEVEL=exu_check gds abstract`` on the
       base's power-grid stage
     - the first ECO round routed 59 nets again for its changes, the second
       10, and the third kept the layout;
       SIGNOFF PASS, 27 passed (``frozen`` among them), setup +13.3 ps,
       hold +11.1 ps, cell area 2,132.2 um\ :sup:`2`, ``record`` passed
       against ``check-shuffle-3``. ``clean-1227b`` read +7.2 / +11.0 ps
       and 2,134.2 um\ :sup:`2`; the cause of the difference was not read.
   * - lane pair, base
     - ``make LEVEL=exu_lanepair final gds abstract``
     - detailed route ended with no violation after 3 h 34 min (55.5 min on
       a quiet machine for ``lp-route-8``); the ECO rounds had not finished
       when this record was written
   * - lane pair, shuffle
     - ``make -C build/rev/shuffle LEVEL=exu_lanepair gds abstract``
     - detailed route ended with no violation after 3 h 48 min; the ECO
       rounds had not finished when this record was written
   * - top, both revisions
     - not started
     - they need the lane pair's final views

Not run: the lane pairs' layouts past detailed routing, the tops' layouts, their sign-off, the flat timing, the scan shift and
four-state netlist checks on new netlists, ``scripts/compare_revisions.py``
(it needs every level), and ``make handoff``, so the hand-off check's new
rule has not yet been seen to fail on a layout. The count that it uses
(``unconstrained_endpoints`` of ``flow/lib/common.tcl``) is the one that read
4,628 above with the old SDC.

CI on ``f3fcfab`` (``.ci/run`` in a fresh clone with an empty home): 12
passed, 0 failed, in 32 min 6 s on the loaded machine, against 7 to 9 min on
a quiet one, and on ``e70f0f7`` (records, README and ``signoff/pending``): 12
passed in 28 min 6 s, and on ``0399c89`` (the slave's outputs): 12 passed in
27 min 38 s.

Top preview
-----------

No top of the changed RTL could be laid out on final partition views, so a
scratch copy placed it on the base lane pair's views written from its
routed stage (``VIEW_SOURCE_exu_lanepair=8_route``) and the clean check
partition's final views. The placed top read -139.8 ps of setup at SS and
-96.8 ps of hold at FF, from ``hresetn`` to ``ahb_hreadyout`` and
``ahb_hresp``: the slave forced its outputs with ``~hrst_n``, which since
``77ea44a`` carries the pin's release, so the pin reached both outputs
through gates alone. ``0399c89`` forces them from the synchronizer's output,
which rises two ``hclk`` edges after the pin, when a transfer can first have
moved the slave's registers. The same placement then read 0.0 ps at both
corners. The top's own registers have no clock gate, and its placed
database leaves no endpoint unconstrained in either mode with either SDC.

Weaknesses found on the way, left as they are:

- ``hresetn`` now reaches the AHB side through an OR with its synchronizer,
  which sign-off's ``reset`` crossing scheme rejects, so its entry in
  ``signoff/bomarea_exu.toml`` uses the scheme ``other``, which sign-off
  takes on its written reason and prints as not verified. ``rst_n`` keeps
  the ``reset`` scheme.
- An ``hresetn`` pulse shorter than about three ``hclk`` cycles is now
  ignored instead of shortened. The specified minimum of four cycles is
  unchanged.
- The load bound is given in cycles only while the buffered beats can be
  written; replays and multi-frame reads of the instructions already started
  make it later, and the interface note says so without a figure. At
  ``LANES`` = 2 the reported input passes before and after the mend, since
  its stream leaves a free frame where the loads are taken.
- The flow's scan stitching takes every flop within four gates of
  ``hresetn`` for a synchronizer's first stage, now the AHB slave's state
  registers too. That changes the order of chain 23, not its function.
