Release build
=============

The release is one ``make signoff`` from an empty ``build/`` in a fresh clone. On the build of
``runs/sid_engine_cmd.rst`` it takes about 80 minutes for the lane, 25 for the lane's
sign-off, 3 hours 41 minutes for the top, 34 minutes for the top's sign-off
(``sid_engine_signoff_cmd``) and about half an hour for the project's checks, so it resumes
from the stage digests when it is started again in the same build folder. This record covers
its first start and what became of it. No release has been made yet.

Run
---

* Started from a clone of commit 1e7241d with ``build/`` linked to an empty folder, and
  ``make signoff`` with the default thread counts.
* Every lane stage came out byte for byte as in the signed-off build (``1_synth.v``, the
  databases from floorplan to ``6_final.odb``). The lane's GDS differs only in the 856 bytes of
  its structure timestamps. The lane's sign-off in this run passed with the lock compared:

  .. code-block:: text

     SIGNOFF PASS sid_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* The top's synthesis, floorplan, placement, tree and global route came out byte for byte as
  in the build of ``sid_engine_split``.
* During the top's global route the clone was moved to commit 23a8f7b, which adds the last
  top stage (``5_6_flat``, ``runs/sid_engine_flat_eco.rst``). That commit changes no input of
  any stage built by then, and their digests stayed current. The make in progress kept the
  rules it had read.
* The top's detailed route was killed by the kernel's out-of-memory killer 4 minutes into
  its first pass (openroad at 16.9 GB), while the sign-off of ``sid_engine_flat_eco`` and a
  scan shift simulation ran beside it. The steps after it failed for want of the top's
  database (``signoff: 7 passed, 10 failed``, 13,079 s).
* ``make signoff`` was started again in the same clone and folder. It found every stage up to
  the top's global route current, ran the lane's sign-off again and resumed at the top's
  detailed route. The route ended with no violation in 69 minutes (peak 22.7 GB), and its
  database is byte for byte that of ``sid_engine_split``. The first ECO round had started
  when this record was written, and the run was stopped there.

What is left
------------

The top's three ECO rounds, the last stage, the final database, GDS and views, the top's
sign-off and the project's checks. They are resumed by ``make signoff`` from
a fresh clone of the release commit with ``build/`` linked to the same folder. The release is
marked in the README only when that run has ended, with its commit, its run time and the
outcome of each level and each check.

Build folder lost
-----------------

The machine that held the release build's folder was replaced before the run was resumed, and
the folder went with it. The top's RTL has changed since (commit 4877b40), so that build
would not have served the release in any case. The build of ``runs/sid_engine_cmd.rst`` was
started from an empty folder: the lane came out with the figures of its signed-off build, and
its sign-off passed with the lock compared. The release is ``make signoff`` from a fresh clone
of the commit that holds the mended top's closure, in an empty folder, and has not been
started again.

Second start
------------

* Started at 01:49 from a clone of commit 8e32243, whose stage inputs are those of the signed-off
  build (``runs/sid_engine_cmd.rst``), with ``build/`` linked to an empty folder, and
  ``make signoff`` with the default thread counts. The .ci/run of the same commit ran beside
  it for its first 25 minutes (13 passed, 0 failed).
* The lane's stages to its views took 59 minutes. Every lane database from synthesis to
  ``6_final.odb``, and the LEF and the Liberty at SS, TT and FF, are byte for byte those of
  the signed-off build. The SPEF differs only in its date line. The lane's sign-off passed
  with the lock compared, with the figures of ``sid_lane_signoff_cmd``:

  .. code-block:: text

     setup_slack_ns=0.025451 hold_slack_ns=0.006097 power_mw=28.449 synth_cells=20749
     SIGNOFF PASS sid_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* The top's synthesis and floorplan came out byte for byte. Its placement did not. Written
  as DEF, the two placements differ in the orientation of four cells, two pairs two rows
  apart near x 503.4 to 504.5 um and y 118.5 to 119.3 um (``u_merge.u_north.slot0_q[56]`` and
  ``[58]``, ``_24292_`` and ``_24305_``), each pair with its flips exchanged, which ``optimize_mirroring`` at the end of
  ``flow/lib/place.tcl`` decides. The stage reports of placement, the tree and global route
  are identical line for line to those of the signed-off build (global route: setup -63.5 ps,
  tns -376.0 ps, 52,043 cells), but the databases differ from placement on. The release's
  top is therefore its own layout and must pass its own sign-off. Its setup margin at
  sign-off on the signed-off build is +0.235 ps.

* The top's detailed route started at 03:25 and stood at 20 violations in its seventh pass at
  04:00 (peak about 21.9 GB), when the run was stopped before it ended. The folder holds
  every lane stage, the lane's sign-off and the top's stages to global route. ``make
  signoff`` from a fresh clone with ``build/`` linked to the same folder resumes at the top's
  detailed route, if the folder is still there.
