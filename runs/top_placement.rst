.. ==========================================================================
.. top_placement.rst
.. Scan, placement and placed timing of the top
.. ==========================================================================

===============
Top: Placement
===============

The top runs the slice's placement stages on its own netlist, with the four
slices timed by the Liberty views of the placed slice. Its 7,371 DFFHQN
became SDFH. Chain 20 holds the 7,286 core flops and chain 21 the 85 APB
flops, as the specification asks. The placed timing is read like the
slice's, at the slow corner with ideal clocks.

The first global placement read -3,157 ps. The path ran from ``core_rst_n``
through the core reset synchronizer's shift-mode bypass to the stream and
APB outputs, where the reset's 1,000 ps bound met the 4,000 ps APB output
budget::

    apb_pready (output)                  -3000.0  157.5 -3157.5 (VIOLATED)
    1000.0 1000.0   max_delay
    -550.0  450.0   output external delay

Those paths exist only in shift mode, while the tester holds the resets
still, so the top SDC now cuts ``core_rst_n`` and ``apb_rst_n`` to the
outputs, with that reason. The second placement read -22.8 ps on one path,
from the last flop of chain 20 in the north of the top to ``scan_out[20]``
on the south edge. Each chain now runs out from its pins' edge and back, so
that both ends lie near its pins.

The remaining misses all run from ``axis_high_tready`` into the high
stream FIFO's 256-bit head register. The stream control pins were then
moved to the inner ends of the stream pin rows, next to the FIFO row's
middle line, which changed nothing. The runs are compared below; the third
run also took the slice's smaller outline (186.30 x 124.20 um).

=========================  ===========  ===========  ==========
Run                        WNS          TNS          Failing
=========================  ===========  ===========  ==========
First, global placement    -3157.5 ps   -32440 ps    --
Reset paths cut            -22.8 ps     -22.8 ps     1
Chains out and back        -36.7 ps     -1060.8 ps   103
Control pins at the FIFO   -39.1 ps     -1060.1 ps   87
=========================  ===========  ===========  ==========

The worst path of the last run, in full::

    550.0  550.0 ^ input external delay
      6.2  556.2 ^ axis_high_tready (in)
     93.8  689.3 ^ u_high_fifo/_5632_/Y (OR2x6_ASAP7_75t_SL)
     34.2  730.1 v u_high_fifo/_5635_/Y (OR2x6_ASAP7_75t_SL)
     91.3  873.6 ^ u_high_fifo/_6693_/Y (AOI211x1_ASAP7_75t_SL)
     43.0  980.5 ^ u_high_fifo/_6694_/Y (AO21x1_ASAP7_75t_SL)
    -39.1   slack (VIOLATED)

The port leaves 420 ps after uncertainty, and ``tready`` reaches the head
register's load enable (``advance = ~head_valid | tready``) through 9 to 11
cells and a fan-out of 256. The miss is within the -50 ps target at
placement; removing it is a change of the stream FIFO's RTL.

Not checked here: hold after the tree, global routing, the rx routes in
the 10 um channels, and timing inside the slices, which the views leave
out.
