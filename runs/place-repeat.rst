Repeatability of detailed placement
===================================

Runs release-1.0 and release-1.1 of the same flow started detailed placement from the same ``3_4_place_resized.odb`` (SHA-1 fbd48075) at the same thread count, and ``optimize_mirroring`` mirrored 15,393 instances in one and 15,394 in the other. Three cells of u_core/u_engine/u_stack then differ in orientation, and every later stage differs slightly (runs/release-1.0.rst). Run signoff-one-engine had met the same split.

To find what decides it, the flow's ``do-3_5_place_dp`` step ran again on a copy of that database, each run in a build folder of its own and from a checkout of the project, with NUM_CORES of 1, 2 or 8. Every run gave one of the two results, by SHA-1 of ``3_5_place_dp.odb``. The checkouts are named below by what they were; clones A, B and C are three fresh clones of a7c4ad0, and clone A is the one of run release-1.0:

=================================================================  ==========  ==========================  ==========================
checkout                                                           threads     15,393 mirrored (78941bac)  15,394 mirrored (9ad52d8c)
=================================================================  ==========  ==========================  ==========================
the working checkout                                               1, 8        0                           5
clone A of a7c4ad0                                                 1, 2, 8     5                           0
clone B of a7c4ad0, moved to clone A's path (A moved away)         8           1                           0
clone A, moved to a path six characters longer                     8           1                           0
the working checkout, through a link at that longer path           8           0                           1
clone C of a7c4ad0, at a path as long as A's, one letter changed   8           0                           1
the clone of 25a57d9 of run release-1.1                            1, 2, 8     1                           3
=================================================================  ==========  ==========================  ==========================

Neither the thread count nor the content of the checkout decides the result: a single thread splits as eight do, and the same files give either result from different paths. In these 18 runs the result mostly followed the real path of the checkout, but not in all of them.

Cause
-----

Further runs of the same step from the clone of run release-1.1, at two threads, narrowed it down:

=====================================================================================================================  ======  ======  ======
runs                                                                                                                   n       15,393  15,394
=====================================================================================================================  ======  ======  ======
step as in the flow, address randomization off (setarch -R)                                                            4       2       2
step as in the flow, database written on both sides of the hook's optimize_mirroring                                   5       4       1
optimize_mirroring at the start of the tree stage, on the placement loaded afresh, from the clone of run release-1.1   6       6       0
the same from the working checkout, with longer build folder names                                                     2       0       2
optimize_mirroring alone on the database written before it, in a bare session (read_db, optimize_mirroring, write_db)  8       0       8
=====================================================================================================================  ======  ======  ======

The stock mirroring inside the detailed placement step gave the same count (3,927) and wire length in every run. The split comes from the second call, which flow/place_repair.tcl made after setup repair and legalization in the same session. All five databases written just before that call were identical (SHA-1 6e924464), so the call itself gives either result from the same database. With address randomization off it still splits, so the order it follows comes from the session's own history (setup repair allocates from several threads) and not from where the process is loaded. In a session of its own it repeats exactly, but its result still changes with the checkout and build paths, which shift the allocations made while the paths are read.

Before the fix, two clean runs of one commit could therefore end on layouts a few cells apart, and their figures differed by some tens of picoseconds (setup +0.229 against +0.257 ns between releases 1.0 and 1.1, with the same worst path).

Fix
---

The mirroring after setup repair now runs in a process of its own (flow/mirror.sh with flow/mirror.tcl): the database is copied to a scratch folder whose name always has the same length, and openroad runs there on one thread with the environment emptied but for PATH and HOME, so that no path of the checkout or the build reaches the session. Three calls on the same unmirrored database, from a scratch folder, from the clone of run release-1.1 with an extra environment variable, and from a copy of the scripts in a folder with a longer name, all mirrored 15,394 cells and wrote the same database (SHA-1 9ad52d8c). It is byte for byte the detailed placement of release 1.1, so the layout of release 1.1 is the one that the flow now builds.

Confirmation
------------

The flow then ran twice from the committed files at d8d5211: a clean clone of that commit with an empty build folder (run release-1.2), and the working checkout, whose synthesis, floorplan and global placement were kept and whose later stages reran. Every stage's database matched, and both matched release 1.1:

============  ===========  ===========  ==============================
database      release-1.2  working      release-1.1 (25a57d9)
============  ===========  ===========  ==============================
global        8ad23eda     8ad23eda     8ad23eda
placed        9ad52d8c     9ad52d8c     9ad52d8c
cts           4c679a9e     4c679a9e     4c679a9e
grt           9059a729     f5f9e4f2     9059a729
routed        ec116baa     ec116baa     ec116baa
eco           980ac39b     980ac39b     980ac39b
final         e53c5dcc     e53c5dcc     e53c5dcc
============  ===========  ===========  ==============================

The global-route database of the working checkout differs in 212 bytes, pairs of values in swapped order, while its DEF, its route guides and the order of its instances, nets and pins are the same as the others'. Detailed routing gave the same database from both, so the difference, whatever stored entry it is, does not reach the layout. The preferred access point of every pin is the same in both. Release 1.3, from a clean clone of 85f8c8f at another path, gave the global-route database of the working checkout and again the same routed and final databases, so the difference follows neither the path nor its length. It was not traced further.
