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

Neither the thread count nor the content of the checkout decides the result: a single thread splits as eight do, and the same files give either result from different paths. The result follows the real path of the checkout in 17 of the 18 runs, but not in all of them (one of four runs from /work/release11 gave the other result), so it is not a fixed function of the path either. The likely cause is an order between equal-cost candidates that follows the process's memory layout, which the environment, and with it the path, shifts. The project cannot pin that from its own inputs, so two clean runs of the same commit can end on layouts that differ by a few cells, and their figures differ by some tens of picoseconds (setup +0.229 against +0.257 ns between the two releases, with the same worst path). The item stays open in the README.
