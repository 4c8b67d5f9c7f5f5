Releases 1.0 to 1.3
===================

Each release was built from a fresh clone of its commit, placed beside the locked limits, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record``. Each has its own record (runs/release-1.0.rst to runs/release-1.3.rst).

- Release 1.0, commit a7c4ad0, run release-1.0: final database SHA-1 6ffd8df5, GDS SHA-1 8647c834. Its detailed placement mirrored one cell fewer than the working build's, so its layout differs from later releases by three cells (runs/place-repeat.rst). Setup +0.229 ns, and the grounded-fill bound left +0.001 ns.
- Release 1.1, commit 25a57d9, run release-1.1: final database SHA-1 e53c5dcc, GDS SHA-1 2beedc0e. Fill kept clear of the near-critical nets; grounded-fill bound +0.173 ns.
- Release 1.2, commit d8d5211, run release-1.2: the same final database file as 1.1, GDS SHA-1 034e2928. The mirroring after setup repair runs in a process of its own, so that every checkout builds the same layout; wider bench; corner-order check of the views.
- Release 1.3, commit 85f8c8f, run release-1.3: the same final database file as 1.1, GDS SHA-1 ad3d6535. Step downs to 512 and 64 symbols in the bench, and the corrected symbols to hold after a step down to short frames.

All four ended in SIGNOFF OPEN. Their sign-off configuration turned on ``decks.density``, which holds a design to every density rule of the kit, those of a finished die, and the one open item was TM2.c, TopMetal2's whole-die minimum of 25%, listed as a 'tool:' row. That row was not true as written: the locked limits ask for no density, and TopMetal2 belongs to the chip. From release 1.4 the block's sign-off leaves density to the chip, and the density rules run beside it under a configuration of their own (runs/fill.rst).

Releases 1.1 to 1.3 share one final database, and their GDS files differ only because the stream carried its write time. From release 1.4 the GDS is written without time stamps (flow/fill.py), so the same database and fill give the same GDS file.

The integration notes of releases 1.0 to 1.2 give 850 symbols to hold after a step from 1,024 to 64 symbols, 42 too few; release 1.3 gives 910 (runs/release-1.3.rst).
