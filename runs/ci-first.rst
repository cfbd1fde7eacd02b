.. ============================================================================
.. ci-first.rst                       First run of the landing checks
.. ============================================================================

================================
Run ci-first: the landing checks
================================

``.ci/run`` was run from a clean clone of commit d8c7448 with an empty build
folder, as CI runs it. It took 55 minutes: 7 for the function checks, 31 for
synthesis through placement with the flow check, 4 for the early run and 2
for the floorplan check and its self-test. It ended ``ci: 4 passed, 2
failed``.

The function step failed on mutants::

    PASS  bench        12 of 12 items passed, 123 s
    FAIL  mutants      1 of 2 items passed, 428 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

One of the five survivors shows only through a clock gate's test pin. The
configuration now declares the scan ports as inserted, with ``scan_en`` and
``scan_mode`` held low, so such a mutant is set aside as the check allows.
The other survivors (a store buffer write with one entry free, the
per-lane "overwritten" marks, a bank credit counter, the third result slot)
were given to the bench as cases to cover.

The early step failed on the scan ports::

    FAIL  sdc          19 of 21 items passed, 228 s
            fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns

The configuration now gives the scan ports in ``func`` the shift budget of
40% of their chain's clock, and the same early run on the placed database
passes (``sdc`` 21 of 21, ``constrained`` 19 of 19, ``exceptions`` 3 of 3).

The floorplan check passed every target, and its self-test saw each of the
three bad cases fail on its own target::

    utilization at floorplan 51.4%, planned with hold buffers and repair 55.9%
    core 209.088 x 211.680 um, aspect ratio 1.012
    chain 0: 2024 flops ... chain 7: 243 flops
    tests/cases/floorplan_dma_pin_north.tcl: failed on pins as expected
    tests/cases/floorplan_mirrored_sram.tcl: failed on sram_columns as expected
    tests/cases/floorplan_signal_on_m9.tcl: failed on layers as expected

The run took well over the 20 minutes aimed at, mainly in placement (22
minutes on 8 threads at 74,000 cells).

The flow check's own self-test (``make flow-check-selftest``) is left out of
CI because it reads the placed database four times (20 minutes). Run once on
the placed database of run place-base, it saw each bad case fail on its own
item::

    tests/cases/flow_check_open_supply.tcl: failed on supply as expected
    tests/cases/flow_check_sram_outside_core.tcl: failed on macro as expected
    tests/cases/flow_check_unconstrained_output.tcl: failed on unconstrained as expected
    tests/cases/flow_check_unknown_port.tcl: failed on sdc as expected
