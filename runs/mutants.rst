.. ==========================================================================
.. mutants.rst
.. Surviving mutants of the top's draw
.. ==========================================================================

===========================
Mutant Survivors of the Top
===========================

1. Starting Point
=================

The top's mutants check draws 30 mutants over all modules and 20 more in
control logic, and simulates each in the flattened RTL under every run of
the main bench and the extra bench. On the RTL of this record,
``signoff run signoff/rockjumper.toml --only lock,design,bench,coverage,mutants
--out build/signoff_mut_before -v`` passed all five checks with the
figures and survivors listed below::

    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

=======  =======  =============================================================
Mutant   Draw     Change
=======  =======  =============================================================
21       all      ``link_input`` of S2: the reset value of ``idle_timer`` is
                  32 instead of 0
22       all      ``u_apb_bridge.apb_rst`` stuck at 0 where the netlist keeps
                  that name, which is the input of ``apb_reset_state`` and
                  the request toggle clear
25       all      ``slice_control`` of S3: ``run_angle_a[1]`` stuck at 0
107      control  ``rotation_reader`` of S3: the band release compare
                  ``step[4:0] == 5'd31`` inverted
=======  =======  =============================================================

A survivor is answered by a test written from the specification or by a
proof that the ports cannot see it. The outcome of each is listed below.

=======  ==============================================  =====================
Mutant   Outcome                                         Evidence
=======  ==============================================  =====================
25       equivalent at the ports, proved                 ``make formal_mutants``
22       killed by the testbench's APB access phase      mutants check, rerun
         check                                           (section 3)
21       observable, but only in an APPLY target that    scratch simulation
         the specification leaves open; stays a
         survivor
107      stays a survivor                                see section 5
=======  ==============================================  =====================

2. Mutant 25
============

``run_angle_a`` is written only when a window closes with no accepted frame,
and it reaches nothing but the close-only descriptor that such a window
pushes. The descriptor head goes to the rotation reader alone. The proof is
split at that port, and both parts run under ``make formal_mutants``, which
makes the mutated copy of ``rtl/slice_control.sv`` with ``sed`` and stops if
the substitution does not take.

=============================  ===============================================
Check                          Contents
=============================  ===============================================
``close_angle_control.sby``    The real ``slice_control`` and the mutated copy
                               on the same free inputs, reset included, from
                               a start of zeros. Every output matches, except
                               ``desc_angle_a[1]`` while ``desc_close`` is
                               set. The state correspondence (every register
                               equal, descriptor entries equal but for that
                               bit of a close entry) makes it 1-inductive on
                               smtbmc with z3.
``close_angle_reader.eqy``     The rotation reader against itself with
                               ``desc_angle_a[1]`` replaced by a free input
                               whenever ``desc_close`` is set. Every register
                               matches by name, and the pop strobe is kept
                               inside its partitions, so that each register
                               loaded on a pop sees a descriptor that is not
                               a close. smtbmc with z3, depth 2.
=============================  ===============================================

No environment assumption is made: every input of both modules is free in
every cycle. Together the two checks give equal slice ports, because the
reader's outputs do not depend on the only bit in which the two controls
differ. The same checks were run with the change moved to bit 0, which a
close-only descriptor passes on as its ``bad_config`` flag, and both fail.

=====================================  ======  ================================
Run                                    Time    Result
=====================================  ======  ================================
control, bit 1                         5 s     PASS, basecase and induction
control, bit 0 (ports only, BMC 12)    1 s     FAIL at step 6:
                                               ``desc_angle_a[0]`` differs
reader, bit 1                          197 s   PASS, 991 partitions
reader, bit 0                          142 s   FAIL on the partition of
                                               ``desc_bad_config``
=====================================  ======  ================================

With the state correspondence switched on, the bit 0 copy also fails at
step 5, on the first descriptor entry that differs.

3. Mutant 22
============

In the netlist that the check simulates, the name ``u_apb_bridge.apb_rst``
remains only on the input of ``apb_reset_state`` and on the request toggle
clear. The port outputs, the state reset and the transfer start take the
inverted synchronizer output directly. The mutant therefore never raises
the APB reset state. The core side is not held during an APB reset and the
request toggle is not cleared, which no transfer can reach, because the
core side starts a request within three core cycles and the hold would
arrive at least one ``apb_clk`` cycle after the reset. But the transfer start
is no longer held back in the cycle in which the reset state falls, so the
first transfer after each APB reset completes one ``apb_clk`` cycle early.

A scratch copy of the RTL with ``apb_reset_state <= 1'b0`` and the toggle
clear tied low was simulated outside the repository under
``+test=apb_first_cycle``. Both copies passed the bench as it then stood,
and the first write after each of the eight resets ends as listed below.

=======  ==================  ==================
Reset    Real RTL            Mutant
=======  ==================  ==================
0        137 ns              127 ns
1        138 ns              128 ns
2        136 ns              126 ns
3        138 ns              128 ns
4        139 ns              129 ns
5        139 ns              129 ns
6        135 ns              125 ns
7        133 ns              123 ns
=======  ==================  ==================

The mutant is therefore not equivalent, and no proof was attempted.

*Rockjumper-FPP Interfaces* (section 5) now states the access phase of
every transfer. A transfer whose access phase begins before the fourth
``apb_clk`` edge at which ``apb_rst_n`` is high ends at the eighth such edge,
so the write that ``test=apb_first_cycle`` sets up in the cycle of each
release must take 7 cycles. The testbench counts the access phase of every
completed transfer in every run, from the edge that samples the setup phase
to the edge that samples ``apb_pready`` high, and reports an error where the
count differs from the interface. Transfers that meet a ``core_rst_n`` fall
before the APB side can have seen it are not judged, because the interface
leaves their length open.

The bench was built as the sign-off bench check builds it (``verilator
--timing --cc --main --exe --x-initial unique --x-assign unique`` with the
kit's SRAM models, and ``tb/apb_sync_skew.sv`` for the extra bench). Each
run was started from the project's root as ``bench +verilator+seed+1
+test=apb_first_cycle +period_ns=1``, and likewise for the other runs. Two
mutated copies were made outside the repository. The bridge copy takes
``rtl/apb_bridge.sv`` with ``apb_reset_state <= 1'b0`` and the toggle clear
tied low, which is the mutant as the netlist keeps it. The top copy takes
``rtl/rockjumper.sv`` with ``assign apb_rst = 1'b0``, which also removes the
APB reset from the bridge's port outputs and transfer start. On the RTL the
first write after each release reads::

    NOTE  1332.000 ns: APB write to 0x008 set up at apb_clk edge 1 after the apb_rst_n release: access phase 7 cycles, expected 7

and on the bridge copy::

    ERROR 1322.000 ns (core cycle 1322): APB write to 0x008: access phase of 6 apb_clk cycles, expected 7 (set up at apb_clk edge 1 after the apb_rst_n release, core_rst_n high)

The results of every run are listed below. The other nine runs of the
main bench pass on all three copies.

==================================  ===========  ===========  ===========
Run                                 RTL          Bridge copy  Top copy
==================================  ===========  ===========  ===========
``apb_first_cycle``                 PASS         FAIL, 8      FAIL, 32
``apb_first_cycle +sync_skew=1``    PASS         FAIL, 8      FAIL, 32
``apb_first_cycle +sync_skew=2``    PASS         FAIL, 8      FAIL, 32
``apb_first_cycle +sync_skew=6``    PASS         FAIL, 8      FAIL, 32
``apb_reset``                       PASS         FAIL, 74     FAIL, 119
``resets_together``                 PASS         FAIL, 3      FAIL, 5
==================================  ===========  ===========  ===========

The figures are error counts. Every error on the bridge copy comes from the
access phase check (6 cycles in place of 7, and 4 in ``resets_together``). On the top
copy the existing checks of ``apb_pready`` during an APB reset fail as well.
On the RTL the check judged 132 transfers in ``apb_first_cycle``, 8 of them
held after a release, and in ``core_reset`` it judged 5 refused transfers of
3 cycles and left 61 open.

With the check in the testbench, ``signoff run signoff/rockjumper.toml
--only lock,design,bench,coverage,mutants`` and the same run of the slice's
configuration passed all five checks on the unchanged RTL (bench 20 of 20
and 16 of 16 items). The top's draw now catches mutant 22::

    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The slice's draw is unchanged (27 of 30 and 19 of 20). The release rebuild
ran on the testbench from before the check, so its sign-off figures still
count mutant 22 as a survivor, and gate-level simulation has not run with
the check.

4. Mutant 21
============

The mutant keeps ``rx_active`` of S2 high for up to 33 more ``rx_clk`` cycles
after an rx reset while the link is idle, which holds slot 2's clock gate
open for about 66 more core cycles. At the slice port this breaks the
definition of ``rx_active`` in *Rockjumper-FPP Interfaces* (section 2), but
the port is inside the top, and the top's bench sees only the top's ports.

The mutant is not equivalent at the top's ports, so no proof was attempted.
After the release of ``rx_rst_n[2]`` the real gate closes once the restart
hold has run out, about 48 ns later, while the mutant's gate stays open to
about 72 ns. *Rockjumper-FPP Specification* (section 5.4) lets the links
resume 64 core cycles after the release. A word that arrives before about
68 ns is taken by the mutant's write pointer synchronizer as soon as the
pointer moves, and by the real slice only once ``rx_active`` has woken the
gate, two core cycles later. S2 then reports its frame start and its next
window two cycles early, and an APPLY that samples the leading window in
those two cycles gets a target one window later.

A scratch testbench outside the repository drives the real top and a copy
with the mutant in S2 from the same inputs, and compares every top output
in every core cycle. After power-up only S2 is enabled, and ``ANGLE`` sets
chip A of S2 to 180 degrees. With every link idle, ``rx_rst_n[2]`` is held
low for 20 ns. Link 2 resumes a time R after the release with three full
frames, and the APB transfer that writes ``APPLY`` begins at the first
``apb_clk`` edge after R - 19 ns. The release is swept over 40 phases
against ``apb_clk`` in steps of 0.25 ns, and the phases in which any top
output differs are listed below.

=========  ====================
R          Phases that differ
=========  ====================
64 ns      4 of 40
65 ns      4 of 40
66 ns      4 of 40
67 ns      4 of 40
68 ns      0 of 40
70 ns      0 of 40
72 ns      0 of 40
=========  ====================

Each sweep takes about 8 s after a Verilator build of 22 s. At R = 64 ns and
a phase of 5.5 ns the log reads::

    TRIAL 0: link at +64.00 ns, APPLY at +45.00 ns, APPLIED 0x00010001 real, 0x00010002 mutant, differs
    IMAGES differing beats by image: 0 128 0

The real S2 reports window 1 at 76.75 ns after the release and the mutant
at 74.75 ns. The real top applies the new angle from window 1 and the
mutant from window 2, so 128 beats of the image of window 1 differ. The
same testbench with an unmutated copy in place of the mutant shows no
difference in any of the 40 phases.

Neither outcome breaks the documents. *Rockjumper-FPP Specification*
(section 4.4) takes the target as one more than the highest next-window
number that an enabled slice reports, after a status latency given only as
a few cycles. Each copy reports its own target in ``APPLIED`` and applies
the configuration from that window. No test written from the documents can
tell the two apart, so the mutant stays a survivor. It would be caught only
if the documents fixed the latency from a link word to its frame start in
status. If section 5.4 asked the links to stay idle for longer than the
mutant's extra activity, no permitted input would reach the difference.

The twelve runs of the main bench do not reach this window. A scratch copy
with the reset value 32 and the real RTL were simulated under them, each
with a monitor bound into the testbench that hashes every top output in
every core cycle and counts the cycles in which slot 2's gate enable is
high. Every run passed on both, with equal hashes, while the mutant held
the gate open for more cycles, as listed below. The 38 cycles that every
run shows come from the rx reset at power-up.

=================  ==============  ==============  ========  ===========
Run                Real, open      Mutant, open    Extra     Port hash
=================  ==============  ==============  ========  ===========
workload           67,759          67,797          38        equal
angles             28,322          28,360          38        equal
short              30,000          30,038          38        equal
short_l1           7,361           7,399           38        equal
stall              86,189          86,227          38        equal
spread             27,710          27,748          38        equal
rx_reset           32,514          32,569          55        equal
core_reset         16,821          16,859          38        equal
apb_reset          13,477          13,540          63        equal
resets_together    15,708          15,862          154       equal
disable            33,293          33,331          38        equal
apply              33,975          34,013          38        equal
=================  ==============  ==============  ========  ===========

5. Mutant 107
=============

Mutant 107 inverts the band release compare of the rotation reader in band
mode. It changes a frame accept decision only when a frame starts inside a
window that the specification leaves open, the close latency of "about 150
cycles" (*Rockjumper-FPP Specification*, section 5.5). No check written
from the specification can catch it, and it stays a survivor.

6. Mutants Check After
======================

No RTL or testbench file changed, so the draw and the verdicts are the
same. ``signoff run signoff/rockjumper.toml --only
lock,design,bench,coverage,mutants --out build/signoff_mut -v`` was run
again after the proof was added and passed all five checks (bench 20 of 20
items, coverage 99.5% of lines and 99.4% of branches, mutants in 553 s).
The check does not read the project's own proofs, so mutant 25 still counts
as a survivor there. The figures before and after are listed below.

================  ================  ================
Draw              Before            After
================  ================  ================
all               27 of 30 (90%)    27 of 30 (90%)
control           19 of 20 (95%)    19 of 20 (95%)
survivors         21, 22, 25, 107   21, 22, 25, 107
================  ================  ================

Not run: a proof for mutants 21 and 22, which are not equivalent. The
scratch simulations of sections 3 and 4 are not part of any make target.

7. The Draw of the Function Mends
=================================

The RTL of ``0d6e479`` changes ``slice_control``, ``rotation_reader``,
``frame_sequencer`` and ``apb_bridge``, so the draw is new. ``signoff run
signoff/rockjumper.toml --only coverage,mutants`` on that RTL passed with
90% of all and 90% of control caught, 23 set aside by rule. Its
survivors are listed below.

=======  =======  ==========================================  ===========================
Mutant   Draw     Change                                      Outcome
=======  =======  ==========================================  ===========================
21       all      ``link_input`` of S2: reset value of        as mutant 21 above
                  ``idle_timer`` bit 5 inverted
25       all      ``slice_control`` of S3:                    as mutant 25 above, proved
                  ``run_angle_a[1]`` stuck at 0
26       all      ``slice_control`` of S0: ``prior_length``   killed by ``apply_replace``
                  loaded in every cycle but the commit        from ``7704e17``
99       control  ``slice_control`` of S0: core reset stuck   proved equivalent at the
                  inactive for the closed-window entries'     top's ports (below)
                  ``closed_bad_config``
108      control  ``rotation_reader`` of S3: the band         as mutant 107 above
                  release compare inverted
=======  =======  ==========================================  ===========================

Mutant 26 survived because ``apply_replace`` changed only angles. From
``7704e17`` its three configurations have L = 128, 64 and 32, and the
mutant fails it (image 2 of 512 beats: the length-128 frame split at the
first APPLY's 64), while the real RTL passes. In the CI run of
``265e3dc`` (``.ci/run`` in a fresh clone with an empty ``HOME``), the
top's mutants check drew the same mutants and listed 21 and 25 as the
survivors of all and 99 and 108 as those of control, so mutant 26 is
caught there.

Mutant 99 leaves the four closed-window entries unreset. An entry is read
only while the list counts it (``closed_count``), and the count is reset
and rises only with a push, which writes the entry first. The status
register that shows an entry's ``closed_bad_config`` while the list is
empty is read by the sequencer only with ``status_closed`` set.

``make formal_mutants`` proves this in two steps
(``formal/closed_entry_reset.sby``, smtbmc on z3, 1-induction). Task
``control`` runs the real ``slice_control`` and the mutated copy on the
same free inputs, reset included, from zeros except the mutant's four
flags, which start free. Every port matches except ``status_bad_config``
while ``status_closed`` is low. The state correspondence asserts that the
write pointer leads the read pointer by ``closed_count`` and that an
entry's flag matches while the list holds it. Task ``sequencer`` runs
``frame_sequencer`` twice with each slice's ``status_bad_config`` free on
both sides while that slice's ``status_closed`` is low, and every output
matches. ``status_bad_config`` reaches only the sequencer, so the top's
ports match. Two tasks must fail and do: ``control_status`` compares the
flag in every cycle (fails at step 1), and ``sequencer_closed`` lets it
differ while ``status_closed`` is set (fails at step 28 on
``image_bad_config``). The four tasks took 37 s on 29 December.

8. The Draw after the APPLY Race Mend
=====================================

The sequencer change of *Fourteenth Pass*, section 1, leaves the draw as
it was, since the draw follows each expression's own text. In the CI run
of ``460c6a3`` the top's mutants check caught 27 of 30 of all and passed
the bar, with the survivors listed below.

=======  =======  ==========================================  ===========================
Mutant   Draw     Change                                      Outcome
=======  =======  ==========================================  ===========================
21       all      as in section 7                             survivor, as before
25       all      as in section 7                             survivor, proved as before
26       all      ``slice_control`` of S0: ``prior_length``   survivor (below)
                  loaded in every cycle but the commit
99       control  as in section 7                             proved equivalent, as
                                                              before
108      control  as in section 7                             survivor, as before
=======  =======  ==========================================  ===========================

Mutant 26 changes only the length that a withdrawn commit restores. With
the mended sequencer a replacing apply still reaches a slice that has
committed the first configuration when it is sent within a few cycles of
that slice's start of window ``t - 1``, and the slice withdraws. Its
pending configuration then has the same target, which it has reached, so
it commits the replacement in the next cycle, before any frame can start
with the restored length. ``apply_replace`` reaches six such withdraws
and passes with the mutant on. No test from the specification can see
the restored values, and no proof of the mutant's equivalence was run.

``make formal_mutants`` was run on ``623336a`` (the same RTL) and passed,
with both bit-0 tasks and both failing tasks of mutant 99 failing as
required.
