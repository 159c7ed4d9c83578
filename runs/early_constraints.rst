==============================================
Early sign-off of the constraints
==============================================

The early sign-off (``signoff run signoff/csu.toml --early``) was run on
the placed DEF, in both modes, to hold the constraints to the limits before
routing.

1 First run
===========

The first run, on the stand-in placement, failed two groups:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
         fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...
         fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0] ...
   FAIL  sdc          15 of 21 items passed
         fail driver/func: ... driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
         fail input_delay/shift: ... no [[timing.port]] gives input_ns

Once the chains are stitched, the scan ports drive and read flops in the
functional mode too, so they need port delays there. The sign-off limits
give port budgets for the functional mode only and no driver or load, so
every port of the shift mode, the scan ports of the functional mode and
every driver and load lacked an entry.

2 Fix
=====

The functional constraints now give the scan ports 400 ps on the clock of
their chain, and the shift constraints give every port 30% of the 10 ns
shift period. With the three entries below added to a copy of the sign-off
configuration, the early run passed every group it runs (SIGNOFF PARTIAL).

.. code-block:: toml

   [[timing.port]]
   name = "scan_*"
   modes = ["func"]
   input_ns = [0.0, 0.4]
   output_ns = [0.0, 0.4]

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 3.0]
   output_ns = [0.0, 3.0]

   [[timing.port]]
   name = "*"
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 4

The results before and after are given below.

============ ========== ==========
Group        Before     After
============ ========== ==========
lock         pass       pass
placement    pass       pass
exceptions   pass       pass
constrained  17 of 19   19 of 19
sdc          15 of 21   21 of 21
============ ========== ==========

3 What was not checked
======================

The early run uses ideal clocks and no parasitics, so it judges neither
slack nor what the port delays count from. The entries above are not yet in
the project's sign-off configuration.
