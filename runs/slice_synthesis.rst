.. ==========================================================================
.. slice_synthesis.rst
.. First synthesis of the slice
.. ==========================================================================

=========================
Slice: First Synthesis
=========================

The slice was synthesized with ORFS at the slow corner (``CORNER = WC``) as
soon as ``rockjumper_slice.sv`` and its units were in place. The stock adder
map was left out (``ADDER_MAP_FILE`` empty), ABC ran once with its speed
script (``SYNTH_ARGS = -noabc``, ``ABC_AREA = 0``) against a 1000 ps target,
and the cells came from ``ASAP7_USE_VT = LVT RVT SLVT``, so flip-flops and
clock buffers are LVT. ``DFFHQx4`` was kept out on make's command line,
because it has no scan twin. Synthesis is hierarchical with every module
kept, so that cell names carry the unit.

The cell counts are listed below. The first column is the first synthesis;
the second is the synthesis of the RTL that the placed slice was built from,
after the RTL owners' later changes.

====================  ==================  ==================
Figure                First synthesis     Placed netlist
====================  ==================  ==================
Standard cells        34,082              29,053
Flip-flops            5,819               5,189
Standard-cell area    4,297.5 um2         3,671.7 um2
SLVT cells            24.5%               20.7%
Macros                11 (7,022 um2)      11 (7,022 um2)
====================  ==================  ==================

The first count is 36% over the plan's 25,000 cells and stays well under
the limit of 50,000. The SLVT share of the first synthesis sat just under
the 25% limit, so timing repair must not lean on SLVT. After buffer removal
and repair at placement it fell to 13.9%.

Tool lines (first synthesis)::

    Using ABC speed script.
    abc -script .../abc_speed.script ... -dont_use DFFHQx4* ... -D 1000
    Chip area for top module '\rockjumper_slice': 11177.187160

Not checked here: the netlist's function (equivalence is a sign-off check)
and the fast corner.

Choice of ACC_ADDERS
====================

The slice was synthesized again at both ends of the accepted range of
``ACC_ADDERS``, with the same ORFS settings and the RTL of the placed
netlist (``VERILOG_TOP_PARAMS`` set for the run at 8). The counts are listed
below.

==============  ===============  ====================  ===================
ACC_ADDERS      Slice cells      Accumulator cells     Accumulator area
==============  ===============  ====================  ===================
16              29,590           7,749                 1,000 um2
8               29,064           7,191                 872.6 um2
==============  ===============  ====================  ===================

Both counts lie above the planned 25,000, so 8 adders come nearest and are
now the default of ``rockjumper_slice``. The difference is small (526
cells) because most of the accumulator's cells are its 384-bit pipeline
registers and forwarding multiplexers, which the adder count does not
change. The operation rate is set by the single-port banks, so throughput
is the same at 8 adders: the testbench's workload run still reads
``rx_words_lost 0`` and ``readout_beats_per_kcycle 1000``.
