.. ============================================================================
.. ci-pass.rst                        Landing checks after the fixes
.. ============================================================================

===============================
Run ci-pass: the landing checks
===============================

``.ci/run`` was run again from a clean clone, of commit aa25aae, after the
fixes that run ci-first called for. It ended ``ci: 6 passed, 0 failed`` in
47 minutes::

    PASS  bench        12 of 12 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 492 s
    === function: passed in 495 s
    === flow: passed in 1993 s
    PASS  exceptions   3 of 3 items passed, 180 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  sdc          21 of 21 items passed, 182 s
    === early: passed in 183 s
    === floorplan: passed in 33 s
    === floorplan-selftest: passed in 99 s

Mutants were 26 of 30 and 17 of 20 with the bench of that commit. The
bench of commit 2c5e6a8 adds the model counterexamples and cases for the
earlier survivors, and the same function checks on it gave 28 of 30 and 17
of 20 (``make signoff-function``, 7 minutes). The bench's eight runs take
2.7 s; the rest of the 148 to 196 s of the bench check is the Verilator
build.
