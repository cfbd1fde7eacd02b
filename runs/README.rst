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
cts-trial       clock tree    stopped   stopped  -74.6     n/a         n/a    +1.8% in repair       d2c7f94
==============  ============  ========  =======  ========  ==========  =====  ====================  ========

Records:

- ``synth-depth.rst``: first synthesis at depth 4 and 3, choice of depth 3.
- ``place-base/place-base.rst``: outline, placed timing at 1.156 and
  1.111 ns with the check-stage paths, and the layout picture.
- ``cts-trial.rst``: first clock tree, stopped in hold repair.
- ``ci-first.rst``: the first run of the landing checks from a clean clone.
- ``ci-pass.rst``: the landing checks after the fixes, all six steps passed.
