.. ============================================================================
.. README.rst                         Table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record here, failed ones too. The
table below gives the stage that each run reached and its main figures.
Setup figures are at SS and 1.156 ns unless stated, hold at FF.

==============  ============  ========  =======  ========  ==========  =====  ====================  ========
Run             Stage         WNS (ps)  TNS      Hold      Overflow    DRC    Area                  Commit
==============  ============  ========  =======  ========  ==========  =====  ====================  ========
synth-depth     synthesis     n/a       n/a      n/a       n/a         n/a    10,055 um2 of cells   1852d31
place-base      placement     0         0        +4.5      1.05 est.   n/a    51.3% utilization     aa25aae
cts-trial       clock tree    -401      -48,012  -71.7     n/a         n/a    no repair (second)    aa25aae
==============  ============  ========  =======  ========  ==========  =====  ====================  ========

Records:

- ``synth-depth.rst``: first synthesis at depth 4 and 3, choice of depth 3.
- ``place-base/place-base.rst``: outline, placed timing at 1.156 and
  1.111 ns with the check-stage paths, and the layout picture.
- ``cts-trial.rst``: two clock tree attempts; the first stopped in hold
  repair, the second was timed without repair.
- ``ci-first.rst``: the first run of the landing checks from a clean clone.
- ``ci-pass.rst``: the landing checks after the fixes, all six steps passed.
