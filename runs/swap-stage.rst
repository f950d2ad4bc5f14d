The swap stage and the lane pairs of clean-1231
===============================================

A clean ``make signoff`` at ``74f93c2`` failed on the shuffle revision's lane
pair, on two items that ``signoff/pending`` does not cover::

    exu_lanepair-shuffle:slack:hold/func/FF: -0.001357 ns (at least 0), rot_data[81] to rot_word_q[81]_reg/D; 2 of 13024 endpoints miss, by 0.002141 ns in all
    exu_lanepair-shuffle:slack:hold/shift/FF: -0.001357 ns (at least 0), rot_data[81] to rot_word_q[81]_reg/D; 2 of 13156 endpoints miss, by 0.002141 ns in all

Cause
-----

The revision's lane pair met hold on ``clean-1229`` only through a list of 21
threshold swaps in its final stage, which was proposed from that layout's
sign-off run and named the buffers by instance. Two rebuilds at one commit
do not give the same route (``runs/rebuild.rst``), so on another build the
names belong to other cells and the list no longer fits. The check bus
inputs (``rot_data`` into ``rot_word_q``) leave a window of a few
picoseconds between SS setup and FF hold (``runs/shuffle-closure.rst``), and
the ECO rounds read them several picoseconds away from sign-off: with both
corners loaded, the SDC takes one reference register for the port budgets,
where sign-off, with one corner a session, takes the register nearest that
corner's mean clock arrival.

The stage
---------

``flow/lib/window.py`` runs between the last ECO round and the final stage,
on ``11_eco`` and its extraction (``build/LEVEL/11_eco.spef``). Each mode
(``func``, ``shift``) at each corner (SS, FF, TT) is timed in an OpenROAD
session of its own (``flow/lib/window.tcl``): the corner's views, the SPEF,
the SDC with the mode's variable, propagated clocks, on-chip variation and
the SPEF read again after the SDC. Every endpoint under 1.5 ps of setup or
hold in any session is grouped with up to five cells of its worst paths
that have other threshold flavours. Groups that share a cell are merged.
Every flavour combination of a group is timed in all six sessions, and the
one with the largest least slack over the margin is kept, if it is better
than the current one. The search runs again on its own result until no
group improves. The final stage applies the list (``build/LEVEL/swaps.tcl``).
The flavours share their footprint, so nothing moves and no wire changes.
``tests/test_window.py`` tests the grouping and the choice on made-up
session results.

Runs
----

``clean-1231``: this machine's build folder was empty, so both lane pairs
were built from synthesis at ``74f93c2``'s inputs to ``11_eco``. The base
was built in ``build/``. The revision was built in ``build/rev/shuffle``,
on the base's power-grid stage as its frozen floorplan (as in
``clean-1229``), and the swap stage and final stage ran at ``87a2166``
(the copy refreshed by content). Detailed routes and ECO rounds ran on 8
threads, with the other lane pair and the base check partition (up to its
third ECO round) on the same 15 cores.

.. list-table::
   :header-rows: 1

   * - level
     - ECO rounds (flow, SS before each round)
     - swap stage (``build/LEVEL/reports/swaps.rpt``)
     - sign-off (``signoff run -j 4``, no ``--record``)
   * - lane pair, base
     - -1.3, 0.0, 0.0 ps; the third round kept the layout
     - nothing under 1.5 ps; 0 swaps; setup +10.4 ps (SS), hold +2.5 ps
       (FF, ``rot_word_q[68]``)
     - SIGNOFF PASS, 28 passed, setup +10.4 ps, hold +2.5 ps, cell area
       5,321.2 um\ :sup:`2`, ``record`` passed
   * - lane pair, shuffle
     - -14.3, -4.8, -14.9 ps; every round routed again
     - 7 endpoints under 1.5 ps: an output path at -12.9 ps of setup
       (``output3713``, whose register drives ``op_data``) and six check bus
       inputs at +1.2 ps down to +0.1 ps of hold; 26 swaps in 7 groups,
       after which setup +3.86 ps (SS, ``rot_word_q[81]``) and hold
       +1.57 ps (FF, ``rot_word_q[96]``)
     - SIGNOFF PASS, 28 passed (``frozen`` among them, against this build's
       base lane pair), setup +3.9 ps, hold +1.6 ps, cell area
       5,385.1 um\ :sup:`2`, ``record`` passed

The revision's ``build/exu_lanepair/reports/swaps.rpt``::

    round 1: 7 endpoints under 1.5 ps in some session
      group 0 (output3713 place1426 _31448_): least slack over the margin -14.39 -> +8.94 ps: output3713 BUFx4_ASAP7_75t_SL, place1426 BUFx6f_ASAP7_75t_SL
      group 1 (hold3918 input3501 hold3917 hold7368 hold9333): least slack over the margin -0.34 -> +4.18 ps: hold3918 BUFx3_ASAP7_75t_R, hold3917 BUFx2_ASAP7_75t_SL, hold7368 BUFx2_ASAP7_75t_R, hold9333 BUFx2_ASAP7_75t_L
      group 2 (hold3898 input3581 hold3897 hold7359 hold9321): least slack over the margin -1.38 -> +2.36 ps: hold3898 BUFx2_ASAP7_75t_R, hold3897 BUFx2_ASAP7_75t_L, hold7359 BUFx2_ASAP7_75t_SL, hold9321 BUFx2_ASAP7_75t_R
      group 3 (hold3896 input3582 hold3895 hold7358 hold9320): least slack over the margin -0.15 -> +2.99 ps: hold3896 BUFx2_ASAP7_75t_R, input3582 BUFx4_ASAP7_75t_SL, hold3895 BUFx2_ASAP7_75t_R, hold7358 BUFx2_ASAP7_75t_L, hold9320 BUFx2_ASAP7_75t_R
      group 4 (hold3892 input3586 hold3891 hold7353 hold9322): least slack over the margin -0.66 -> +2.97 ps: hold3892 BUFx2_ASAP7_75t_R, input3586 BUFx4_ASAP7_75t_L, hold7353 BUFx2_ASAP7_75t_R, hold9322 BUFx2_ASAP7_75t_L
      group 5 (hold3916 input3592 hold3915 hold7372 hold9328): least slack over the margin -0.71 -> +3.10 ps: hold3916 BUFx2_ASAP7_75t_R, hold7372 BUFx2_ASAP7_75t_L, hold9328 BUFx2_ASAP7_75t_R
      group 6 (hold3914 input3593 hold3913 hold7369 hold9326): least slack over the margin -0.92 -> +2.95 ps: hold3914 BUFx2_ASAP7_75t_R, hold3913 BUFx2_ASAP7_75t_L, hold7369 BUFx2_ASAP7_75t_SL, hold9326 BUFx2_ASAP7_75t_R
    round 2: 0 endpoints under 1.5 ps in some session
    26 swaps; worst slack after them:
      fast    func  setup    88.86 ps, 0 endpoints under 0 rel_valid_q_reg/D
      fast    func  hold      1.57 ps, 0 endpoints under 0 rot_word_q[96]_reg/D
      fast    shift setup  9022.16 ps, 0 endpoints under 0 rel_valid_q_reg/D
      fast    shift hold      1.57 ps, 0 endpoints under 0 rot_word_q[96]_reg/D
      slow    func  setup     3.86 ps, 0 endpoints under 0 rot_word_q[81]_reg/D
      slow    func  hold     11.81 ps, 0 endpoints under 0 u_collector.g_set[1].g_slot[0].g_src[1].word[8]_reg/SI
      slow    shift setup  8937.16 ps, 0 endpoints under 0 rot_word_q[81]_reg/D
      slow    shift hold     11.81 ps, 0 endpoints under 0 u_collector.g_set[1].g_slot[0].g_src[1].word[8]_reg/SI
      typical func  setup    64.68 ps, 0 endpoints under 0 rel_valid_q_reg/D
      typical func  hold     12.54 ps, 0 endpoints under 0 u_collector.g_set[3].g_slot[1].g_src[1].word[26]_reg/SI
      typical shift setup  8997.98 ps, 0 endpoints under 0 rel_valid_q_reg/D
      typical shift hold     12.54 ps, 0 endpoints under 0 u_collector.g_set[3].g_slot[1].g_src[1].word[26]_reg/SI

The stage's figures equal sign-off's to the tenth of a picosecond on the
revision (setup +3.9 ps on ``rot_data[81]`` to ``rot_word_q[81]_reg`` at SS,
hold +1.6 ps on ``rot_data[96]`` at FF). On the base check partition's
``11_eco`` of the same build the stage found nothing under the margin and
read +11.2 / +17.7 ps.

A trial of the stage on the revision's first ECO round (``9_eco``, in a
scratch folder) lifted 16 check bus groups from up to 3.7 ps under the
margin to between 0 and 1.8 ps over it, and left four hold misses of scan
links (up to -7.4 ps at FF) that have no cell of another flavour or only
a hold buffer that is already at its slowest flavour. The later ECO rounds
repair those with buffers.

The other four levels of ``clean-1231``, their sign-off with ``--record``,
the own checks and the hand-off are in ``runs/clean-1231.rst``.

``runs/lp-shuffle-1231.png`` is the revision's routed lane pair of this
build, drawn by the flow's image step.
