Comparing two revisions' final layouts
======================================

The shuffle revision must keep the base's floorplan: the same die areas, the
same partition outlines and placements at the top, the same SRAM placements in
the lane pair and the same pins at every level. ``scripts/compare_revisions.py``
reads the ``final.def`` that the flow writes for ``exu_lanepair``,
``exu_check`` and ``bomarea_exu`` in two build folders and prints every
difference in these. Pin shapes are compared in die coordinates, with their
layer and placement status, so a pin moved by its placement point and one
redrawn around the same point both show. A partition's outline at the top is
its placed location with the die size of its own level's DEF, turned by its
orientation.

It exits with 0 when nothing differs and 1 when something does. A missing
file or level, a statement that it cannot parse, a section whose statement
count differs from its header, a lane pair without SRAMs or a top without
partitions make it stop with 2.

Two copies of one set
---------------------

Both build folders hold copies of the same final DEF files of an earlier pass
(the lane pair at ``LANES`` = 2, 181.98 by 80.46 um). The run takes about 11 s::

    $ python3 scripts/compare_revisions.py first second
    exu_lanepair  die 181.980 x 80.460 um, 8 SRAMs, 799 pins: same
    exu_check     die 36.018 x 170.910 um, 2030 pins: same
    bomarea_exu   die 432.108 x 197.100 um, 5 partitions, 800 pins: same
    LAYOUTS SAME

Exit status 0.

A moved pin and a moved SRAM
----------------------------

The folder ``moved`` is a copy of ``second`` in which the lane pair's
``rd_valid`` pin was moved by one M5 track (48 nm) to the right and the SRAM
of bank 1, macro 0 by one row pair (1.08 um) up, by editing two lines of its
DEF::

    $ python3 scripts/compare_revisions.py first moved
    exu_lanepair  SRAM u_banks.g_bank[1].g_macro[0].u_ram.u_ram FIXED (62.292 37.344) N  ->  FIXED (62.292 38.424) N
    exu_lanepair  pin rd_valid  - M5 (64.032 0.000)-(64.056 0.400) FIXED
    exu_lanepair  pin rd_valid  + M5 (64.080 0.000)-(64.104 0.400) FIXED
    exu_lanepair  die 181.980 x 80.460 um, 8 SRAMs, 799 pins: 3 differences
    exu_check     die 36.018 x 170.910 um, 2030 pins: same
    bomarea_exu   die 432.108 x 197.100 um, 5 partitions, 800 pins: same
    LAYOUTS DIFFER: 3 differences

Exit status 1.

Other bad inputs
----------------

Three more copies were made to see the other exits:

- The lane pair's die made 1.08 um taller and ``g_lp[2].u_lp`` moved down by
  1.08 um at the top. The script printed the die change, the new outlines of
  all four lane pairs and the new placement of ``g_lp[2].u_lp`` (6
  differences) and exited with 1.
- The top's DEF left out. It printed
  ``ERROR missing/bomarea_exu/final.def is missing`` and exited with 2.
- A parenthesis deleted from a pin's ``LAYER`` rectangle. It printed
  ``ERROR broken/exu_lanepair/final.def:99284: a LAYER shape needs two
  corners`` (the line where the pin's statement starts) and exited with 2.

Not checked
-----------

On the shuffle revision's layouts of all three levels (``lp-shuffle-4``,
``check-shuffle-3``, ``top-shuffle-3``) against the base's final layouts it
gave LAYOUTS SAME with exit status 0 (``runs/shuffle-layout.rst``,
Comparison and flat timing). Standard cells, rows, tracks, blockages, routing and the special
nets' stripes are not compared.
