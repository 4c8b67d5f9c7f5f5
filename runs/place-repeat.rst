Repeatability of detailed placement
===================================

Runs release-1.0 and release-1.1 of the same flow started detailed placement from the same ``3_4_place_resized.odb`` (SHA-1 fbd48075) at the same thread count, and ``optimize_mirroring`` mirrored 15,393 instances in one and 15,394 in the other. Three cells of u_core/u_engine/u_stack then differ in orientation, and every later stage differs slightly (runs/release-1.0.rst). Run signoff-one-engine had met the same split.

To find what decides it, the flow's ``do-3_5_place_dp`` step ran again on a copy of that database, each run in a build folder of its own and from a checkout of the project, with NUM_CORES of 1, 2 or 8. Every run gave one of the two results, by SHA-1 of ``3_5_place_dp.odb``:

==========================================  ==========  ==========================  ==========================
checkout path                               threads     15,393 mirrored (78941bac)  15,394 mirrored (9ad52d8c)
==========================================  ==========  ==========================  ==========================
/work/main                                  1, 8        0                           5
/work/release (clone of a7c4ad0)            1, 2, 8     5                           0
/work/release, another clone moved there    8           1                           0
/work/release_moved (the first clone)       8           1                           0
/work/release_moved (link to /work/main)    8           0                           1
/work/releasx (clone of a7c4ad0)            8           0                           1
/work/release11 (clone of 25a57d9)          1, 2, 8     1                           3
==========================================  ==========  ==========================  ==========================

Neither the thread count nor the content of the checkout decides the result: a single thread splits as eight do, and the same files give either result from different paths. In these 18 runs the result mostly followed the real path of the checkout, but not in all of them.

Cause
-----

Further runs of the same step from /work/release11, at two threads, narrowed it down:

==================================================================  ====  ==============  ==============
runs                                                                 n     15,393          15,394
==================================================================  ====  ==============  ==============
step as in the flow, address randomization off (setarch -R)          4     2               2
step as in the flow, database written on both sides of the hook's    5     4               1
optimize_mirroring
optimize_mirroring at the start of the tree stage, on the placement  6     6               0
loaded afresh, from /work/release11
the same from /work/main, with longer build folder names             2     0               2
optimize_mirroring alone on the database written before it, in a     8     0               8
bare session (read_db, optimize_mirroring, write_db)
==================================================================  ====  ==============  ==============

The stock mirroring inside the detailed placement step gave the same count (3,927) and wire length in every run. The split comes from the second call, which flow/place_repair.tcl made after setup repair and legalization in the same session. All five databases written just before that call were identical (SHA-1 6e924464), so the call itself gives either result from the same database. With address randomization off it still splits, so the order it follows comes from the session's own history (setup repair allocates from several threads) and not from where the process is loaded. In a session of its own it repeats exactly, but its result still changes with the checkout and build paths, which shift the allocations made while the paths are read.

Before the fix, two clean runs of one commit could therefore end on layouts a few cells apart, and their figures differed by some tens of picoseconds (setup +0.229 against +0.257 ns between releases 1.0 and 1.1, with the same worst path).

Fix
---

The mirroring after setup repair now runs in a process of its own (flow/mirror.sh with flow/mirror.tcl): the database is copied to a scratch folder whose name always has the same length, and openroad runs there on one thread with the environment emptied but for PATH and HOME, so that no path of the checkout or the build reaches the session. Three calls on the same unmirrored database, from /tmp, from /work/release11 with an extra environment variable, and from a copy of the scripts in a folder with a longer name, all mirrored 15,394 cells and wrote the same database (SHA-1 9ad52d8c). It is byte for byte the detailed placement of release 1.1, so the layout of release 1.1 is the one that the flow now builds.

Confirmation
------------

The flow then ran twice from the committed files at d8d5211: a clean clone at /work/rel12 with an empty build folder (run release-1.2), and the working checkout at /work/main, whose synthesis, floorplan and global placement were kept and whose later stages reran. Every stage's database matched, and both matched release 1.1:

============  ===========  ===========  ==============================
database      release-1.2  /work/main   release-1.1 (25a57d9)
============  ===========  ===========  ==============================
global        8ad23eda     8ad23eda     8ad23eda
placed        9ad52d8c     9ad52d8c     9ad52d8c
cts           4c679a9e     4c679a9e     4c679a9e
grt           9059a729     f5f9e4f2     9059a729
routed        ec116baa     ec116baa     ec116baa
eco           980ac39b     980ac39b     980ac39b
final         e53c5dcc     e53c5dcc     e53c5dcc
============  ===========  ===========  ==============================

The global-route database of /work/main differs in 212 bytes, pairs of values in swapped order, while its DEF, its route guides and the order of its instances, nets and pins are the same as the others'. Detailed routing gave the same database from both, so the difference, whatever stored entry it is, does not reach the layout. The preferred access point of every pin is the same in both. Release 1.3, from /work/rel13, gave the global-route database of /work/main and again the same routed and final databases, so the difference follows neither the path nor its length. It was not traced further.
