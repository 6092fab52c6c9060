==========================================
036 Top Port Skew, Cause in the Clock Tree
==========================================

1 Run
=====

Sign-off of release 1.1 (run 035) left the top open on the port skew of
core_clk: the latest DDC pin register stood 65.3 ps (SS) and 55.2 ps (FF)
after the mean register arrival, against 50 ps. Release 1.0 (run 026) met
the same check on the same outline. Both routed builds were read without
change, each at three stages: the tree stage (``8_cts.odb`` on placement
estimates), the routed layout with the flow's extraction (``final.spef``)
and the routed layout with sign-off's own extraction of that run
(``parasitics/SS.spef`` and ``FF.spef``). Each corner was timed in a session
of its own by ``scripts/clock_groups.tcl`` (``make top-clock-groups``),
which groups every core_clk register by its role. The clock paths of one
DDC, one neighbour and one S2 register were traced from the pin at the tree
stage of both builds.

2 The Mean That Sign-off Takes
==============================

Sign-off's timing report lists one clock arrival for each of the 5,422
core_clk registers of run 035, and its mean (356.7 ps at SS, 233.0 ps at
FF) is the plain mean of all of them. It counts the 193 S1 registers, the
193 S1 latches and the 9 scan lockup latches. The ``[[timing.offset]]``
entry takes S1 out of the port skew check, but not out of the mean. Naming
the latches beside S1 in that entry would therefore change nothing, and it
was not done. The constraints' mean helper, as the layout tool runs it,
counts the 5,220 rising-edge registers only, so the flow's mean left the
latches out.

The report script now counts the latches as sign-off does. Its figures
equal sign-off's on run 035: mean 356.6 ps and DDC 65.3 ps at SS. The
early members pull the mean ahead of the other registers, as given below
for run 035 with sign-off's extraction.

=========================================  ========  ========
Mean over                                  SS (ps)   FF (ps)
=========================================  ========  ========
Every register (sign-off's mean)           356.6     233.0
Rising-edge registers (the flow's mean)    366.2     239.4
Without S1, its latches and the lockups    376.4     246.3
=========================================  ========  ========

The latches alone pull the mean 9.6 ps at SS and 6.4 ps at FF, and S1
with them 19.8 ps and 13.3 ps.

3 Arrivals by Group
===================

The mean arrival of each group is given below, in ps, with the latest DDC
register and sign-off's mean, for both releases and all three stages.

=====================  ======  ======  ======  ======  ======  ======
SS                     1.0     1.0     1.0     1.1     1.1     1.1
                       tree    routed  sign-   tree    routed  sign-
                                       off                     off
=====================  ======  ======  ======  ======  ======  ======
S1 registers           110.8   115.4   115.3   99.4    100.2   99.8
S1 latches             none    none    none    99.1    99.9    99.5
S2 copies              477.6   448.3   462.2   390.9   367.4   370.9
Neighbour registers    444.0   422.3   434.9   424.8   403.4   413.4
Merge registers        442.9   421.5   433.8   425.0   403.2   413.2
DDC registers          443.3   421.8   434.3   426.6   404.9   415.0
West band, control     415.5   392.1   400.9   389.2   363.8   366.2
Lanes' registers       450.8   439.4   443.6   350.0   342.2   346.5
Mean (all registers)   428.5   404.7   415.4   375.1   352.8   356.6
Latest DDC             457.7   434.1   447.3   436.3   410.6   422.0
Latest DDC - mean      29.2    29.4    31.9    61.2    57.8    65.3
=====================  ======  ======  ======  ======  ======  ======

=====================  ======  ======  ======  ======  ======  ======
FF                     1.0     1.0     1.0     1.1     1.1     1.1
                       tree    routed  sign-   tree    routed  sign-
                                       off                     off
=====================  ======  ======  ======  ======  ======  ======
S1 registers           66.6    69.9    70.2    60.6    60.5    60.6
S2 copies              322.8   300.0   312.7   252.7   234.2   237.9
Neighbour registers    293.9   276.1   288.8   287.9   269.3   278.7
Merge registers        292.7   275.1   287.5   288.1   269.3   278.7
DDC registers          293.1   275.5   287.9   289.6   270.6   280.3
West band, control     256.9   238.0   246.8   256.7   236.8   239.5
Lanes' registers       279.5   270.3   275.0   218.9   212.9   217.7
Mean (all registers)   276.9   257.8   268.2   246.8   229.0   232.9
Latest DDC             304.9   286.3   299.7   299.2   277.3   288.2
Latest DDC - mean      28.0    28.5    31.5    52.4    48.3    55.2
=====================  ======  ======  ======  ======  ======  ======

The S1 latches of release 1.1 stand within 1 ps of S1 at every stage.
The lanes' row takes, as the flow then did, the midpoint of the lane
view's shortest and longest clock path for the latency inside the lane.
The lane's real register latency puts them 15 to 28 ps later (run 040).

4 Cause
=======

The tree builder builds one tree for every core_clk register but S1, its
latches and the lanes. Where it puts its upper branch points decides which
band is reached the long way. In release 1.0 the path to S2 ran from the
root at the die centre to a branch point in the north band (170, 230 um)
and back down to the south band, so S2 was the latest group, 34 ps after
the north band at SS, and its 1,629 registers held the mean up. In release 1.1,
after the 1,678 S1 delay cells were removed and the west band widened, the
tree builder chose another topology: the path to the north band now runs from
the root west to the die's west edge (15, 102 um), up to the north-west
corner and east along the band. At the tree stage at SS, S2 came 87 ps
earlier and the west band 26 ps, which moved the rising-edge registers'
mean 43 ps earlier, while the DDC registers moved only 17 ps. The latest
DDC register went from 29.2 ps after the mean to 50.9 ps after the
rising-edge mean, and the 193 new latches add 10.3 ps to that.

The difference between the flow's figure at the tree stage (the DDC mean
41.2 ps after the rising-edge mean at SS) and sign-off's 65.3 ps is made
of three parts: the latest DDC register stands 9.7 ps after the DDC mean,
the latches pull sign-off's mean 10.3 ps earlier at the tree stage, and
sign-off's extraction puts the band 4.1 ps further out against the mean
than the tree's estimates do.

A bound on the tree's skew, leaves hung higher and a larger buffer on the
DDC path (run 035) all kept this topology, so none moved the band. The
fix is to take the north band off the tree builder's tree (run 037).

5 Not Checked
=============

The topology of the tree builder was read from three traced clock paths
a build, not from the whole tree. Why the tree builder chose each topology
was not traced inside the tool.
