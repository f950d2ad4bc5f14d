LR-1: width of the check partition at LANES = 1
===============================================

At LANES = 1 the check partition's outline has to hold both revisions, since
its outline and pins freeze with the base. The plan's estimate was that the
shuffle revision's lengthwise cut (about 700 wires) would set the width at
about 24 um, and leave the base below its specified 46%. We placed and
globally routed both revisions at five widths to find where the cut binds.

Runs
----

- Netlists: the base's synthesis and the shuffle revision's synthesis at
  LANES = 1 (``scripts/make_revision.sh shuffle`` and ``make LEVEL=exu_check
  synth`` in the copy). Base: 8,280 cells, 1,160.8 um\ :sup:`2`, 2,129 flops.
  Shuffle: 11,864 cells, 1,559.9 um\ :sup:`2`, 2,558 flops.
- Flow: the committed flow with the lane pair at 172.584 by 74.52 um, so the
  partition is 159.03 um tall, and ``check_w`` in ``flow/lib/plan.tcl`` set
  to each width. ``make LEVEL=exu_check build/exu_check/6_groute.odb`` at 2
  threads, placement density 0.65. The router reserves 25% of every layer and
  reports congestion without repairing it.
- Run names: ``check-width-<revision>-<width>``.

Results
-------

Utilization is the flow's figure at the floorplan (synthesized area with scan
flops over the core). Usage is the global router's demand over its resource.

======== ======= ============ ========== ========== ========== ==========
revision width   start util.  M3 usage   M5 usage   total      overflow
======== ======= ============ ========== ========== ========== ==========
base     19.98   48.3%        63.2%      45.8%      35.5%      0
base     20.52   46.9%        60.7%      47.3%      34.8%      0
base     21.06   45.5%        60.9%      41.2%      33.7%      0
base     23.04   41.2%        51.5%      40.1%      29.7%      0
base     25.02   37.7%        47.9%      36.0%      27.6%      0
shuffle  19.98   63.7%        68.8%      54.7%      40.6%      0
shuffle  20.52   61.8%        65.8%      54.6%      39.3%      0
shuffle  21.06   60.0%        65.8%      51.0%      39.0%      0
shuffle  23.04   54.3%        60.8%      44.8%      35.1%      0
shuffle  25.02   49.7%        55.1%      40.2%      32.2%      0
======== ======= ============ ========== ========== ========== ==========

Router lines at the chosen width, 20.52 um::

   base
   M3              112354         68233           60.73%             0 /  0 /  0
   M5               82888         39224           47.32%             0 /  0 /  0
   Total           406970        141566           34.79%             0 /  0 /  0
   shuffle
   M3              112354         73893           65.77%             0 /  0 /  0
   M5               82888         45232           54.57%             0 /  0 /  0
   Total           404405        158984           39.31%             0 /  0 /  0

Decision
--------

The cut does not bind at LANES = 1. Even at 19.98 um the shuffle revision
routes without overflow, with M3 at 69%, so the plan's count of about 700
wires against 680 tracks was pessimistic. We did not trace which wires it
counted twice. The outline is therefore set by the base's
starting utilization: 20.52 um, where the base starts at 46.9% and the
shuffle revision at 61.8%. At 19.98 um the base would start at 48.3%, more
than 2 points above its target. The shuffle revision's 61.8% stands against
the specified 52%, which assumed a drop of about 8% more logic, while at
LANES = 1 the shuffle's three-beat window adds 429 flops to the partition's
2,129.

The pictures ``runs/dr12-check-base.png`` and ``runs/dr12-check-shuffle.png``
show the router's usage of every global-route cell at 20.52 um (blue under
50%, green under 70%, yellow under 85%, orange under 100%, red at 100%). The
band across the middle, where operands cross between the two rows of lane
pairs, is orange with a few red cells in the shuffle revision.

Not checked
-----------

- Detailed routing of the shuffle revision, and its timing after the clock
  tree. The placement-only runs have no clock tree, and their slack figures
  after the global route (-131 ps base, -108 ps shuffle, without repair) are
  not comparable with the flow's.
- The pin plan was not changed. Both revisions use the committed pin
  placement of the check partition.
