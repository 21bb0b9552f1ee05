.. ==========================================================================
.. top_synthesis.rst
.. First synthesis of the top level
.. ==========================================================================

=======================
Top: First Synthesis
=======================

The top was synthesized with the same ORFS settings as the slice, once the
slice had been placed and its views written (an abstract LEF and one
Liberty view a corner, each corner in its own session). The slice is a
black box of the slow view.

The first attempt failed in the front end. With the slice's RTL among the
files, slang elaborated the slice's own units even though the module was a
black box, and stopped at the fakeram wrappers inside it::

    sram_256x32.sv:15:3: error: unknown module 'fakeram7_256x32'
    sram_256x128.sv:15:3: error: unknown module 'fakeram_256x128'
    ERROR: Design elaboration failed; see full log for details

The top's file list now holds the top's own RTL and the shared cells only.
The slice module comes from its Liberty view, which ORFS reads as a black
box. The counts of the first synthesis that ran are listed below, with
those of the netlist that the placed top was built from.

====================  ==================  ==================
Figure                First synthesis     Placed netlist
====================  ==================  ==================
Standard cells        27,186              26,627
Flip-flops            7,375               7,375
Standard-cell area    3,765.6 um2         3,751.0 um2
SLVT cells            21.8%               16.2%
Macros                4 slices, 4 banks   4 slices, 4 banks
====================  ==================  ==================

The count is 81% over the plan's 15,000 cells and within the limit of
30,000. Most of the excess is flip-flops: the readout collector's aligned
pipelines and the two stream FIFOs' 256-bit registers.

Not checked here: the slice views rest on a placed slice with ideal clocks,
so they carry no clock-tree latency.
