R15: the clean-checkout build for the block's new timing models, in part
=========================================================================

The timing models written without the driving cells (run record R14) need
the final database, which the release's build made on a machine that is no
longer on hand. Run B2 makes it again by ``make`` in a fresh clone, with a
build folder of its own begun empty, at the pinned thread counts (six for
OpenROAD, ten for the detailed router).

- The clone's CI run at 371c643 (``.ci/run``, empty HOME: ``10 passed, 0
  failed``) made synthesis to global placement; ``make cts`` at 371c643
  made detailed placement, spares and the tree, whose report reads setup
  +0.002 ns and hold +0.075 ns at slow, +2.029 ns and +0.025 ns at fast,
  C5's figures. Run V2 of R14 used that database.
- The clone was then brought to 06b6181 (the model writer and records
  changed; no stage's input stamp changed) and ``make
  build/flow/final.gds`` went on from global routing:

  ======================  ====================================  ==============================
  stage                   B2                                    reference
  ======================  ====================================  ==============================
  global route            no overflow; slow setup -0.425 ns,    G2: -0.425, -6.17, 0.035
                          TNS -6.17; fast hold +0.035
  detailed route          0 violations; slow setup -0.993       D2: -0.993, -2.83, -0.155
                          ns, TNS -2.83; slow hold -0.155
  ECO round 1 (edit and   route passes: 59, then 39, then       E6: 59 on 43 nets, 39 on 31,
  route)                  0 violations; slow setup -0.249       0; -0.249, -0.73, fast hold
                          ns, TNS -0.73; fast hold +0.045       +0.045
  ======================  ====================================  ==============================

  The references are the figures of run records R7, R9 and R12 and of
  ``runs/runs.csv``. The reports of the first build are not on this
  machine, so the stages are compared by these figures and not byte for
  byte.
- Global route took about 23 minutes, detailed route with its diode and
  hold rounds about 2 hours 15 minutes, and ECO round 1 about 1 hour 35
  minutes.
- ``make`` was stopped as ECO round 2 began, with round 1's database
  saved, so that the stop came between stages. Left: ECO rounds 2 to 8,
  fill and stream-out, then ``make signoff`` (about five hours of rounds
  and two of sign-off, run record R12), which writes the models of
  06b6181 and reads them back. Until then the block's hand-off models are
  those of release 1.0, with the assumed driver that R14 measures.
