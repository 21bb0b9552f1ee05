.. ==========================================================================
.. constraint_check.rst
.. Constraint coverage check of the placed slice
.. ==========================================================================

===========================
Slice: Constraint Coverage
===========================

``make slice_constraints`` reads the placed slice in one OpenROAD session
per mode, with that mode's SDC, and fails on an unconstrained endpoint, a
clock or loop finding of ``check_setup``, an open supply, an illegal
placement or a macro that is not fixed inside the die. The session's log
is then read by ``scripts/check_stage_log.py``, which fails on any error
and on any warning that a constraint named an object that does not exist.

In shift mode OpenSTA passes no clock edge through an ICG whose test enable
is held at 1, so the first shift run reported 3,324 unconstrained
endpoints, every one a register behind a clock gate::

    Warning: There are 3324 unconstrained endpoints.
      u_accumulator/early_sum[0]$_DFFE_PP_/D

The check now frees ``scan_en`` in shift mode and gives it a budget on the
core clock, so those registers are timed; sign-off's own run holds
``scan_en`` at 1 and times them.

The check was run on three broken copies of the slice's constraints, made
in a scratch copy of the project, and failed each time. The results are
listed below.

=============================================  ===================================================
Broken input                                   Result
=============================================  ===================================================
``rx_clk`` not created                         FAIL: ``clock arg 'rx_clk' clock not found``
False path to a port that does not exist       FAIL: ``port 'no_such_port' not found``
Output delays of the readout ports removed     FAIL: ``There are 432 unconstrained endpoints``
Constraints as committed                       PASS in ``func`` and ``shift``
=============================================  ===================================================

Not checked here: whether the budgets are right, which ``signoff run
--early`` judges at each level.

Reset False Path to the Outputs
-------------------------------
The top's interface constraints set ``core_rst_n`` and ``apb_rst_n`` false
to every output, for a reason that concerns shift mode only. Both modes
were timed on the placed top of the fourth pass (``build/rockjumper/
3_place.odb``, placement parasitics) with that one line removed from a
scratch copy of the constraints, and with ``report_checks -from`` the two
ports ``-to [all_outputs]``:

=======  ======================================================================
Mode     Paths from ``core_rst_n`` and ``apb_rst_n`` to an output
=======  ======================================================================
func     none (``No paths found``, 0 output endpoints from each port)
shift    2 from each: ``apb_pready``, ``apb_pslverr`` (-3153 ps against the
         1000 ps reset budget and the 4000 ps output delay), ``axis_*_tvalid``
=======  ======================================================================

The functional mode has no such path, so the exception is empty there. It
stays in the shared constraints, because the flow reads the functional
mode with ``scan_en`` free and would otherwise repair the reset bypass.
The comment in ``constraints/rockjumper.interface.sdc`` now says so.
