.. ==========================================================================
.. slvt_share.rst
.. SLVT cell share of both levels and the block
.. ==========================================================================

==========
SLVT Share
==========

1. Method
=========

``scripts/slvt_share.py`` counts the instances of each level by master and
takes as SLVT every cell whose master ends in ``_ASAP7_75t_SL``. Every
standard cell counts, including buffers, clock cells, tie cells and scan
flip-flops. Fill, tap and decap cells (``FILLER*``, ``TAPCELL*``,
``DECAP*``) and macros are left out. The block figure is the top plus each
``rockjumper_slice`` instance of the top, four times the slice. The
specification's limit of 25% of all cells applies to the block, and the two
levels are reported beside it.

A level is read from a Verilog netlist, with its hierarchy expanded, or from
an OpenROAD database. A database is read through ``openroad -python``, which
the script starts by itself. The command for the final netlists is::

    python3 scripts/slvt_share.py --slice build/rockjumper_slice/6_final.v \
        --top build/rockjumper/6_final.v

2. Results
==========

The final netlists do not exist yet. The routed slice
(``build/rockjumper_slice/5_2_route.odb``) and the placed top
(``build/rockjumper/3_place.odb``) give the figures below, in under 2 s.

=========================  ========  ======  =======
Level                      Cells     SLVT    Share
=========================  ========  ======  =======
Slice                      33,551    4,621   13.77%
Top                        30,983    2,326   7.51%
Block (top + 4 slices)     165,187   20,810  12.60%
=========================  ========  ======  =======

The check passes with 12.60% against 25%. The synthesized top
(``build/rockjumper/1_synth.v``, 13.77% of 27,197 cells) with the routed
slice's netlist also reads 13.77% for the block.

The final slice (``build/rockjumper_slice/6_final.v``) with the top's
netlist written from its global-route database
(``build/rockjumper/5_1_grt.odb``, after its clock tree and repair) gives
the figures below. The check passes with 11.94%.

=========================  ========  ======  =======
Level                      Cells     SLVT    Share
=========================  ========  ======  =======
Slice, final               33,551    4,621   13.77%
Top, global route          42,851    2,655   6.20%
Block (top + 4 slices)     177,055   21,139  11.94%
=========================  ========  ======  =======

3. Failure on a Bad Input
=========================

The limit can be lowered with ``--limit``. On the same databases
``--limit 10`` gives::

    FAIL slvt_share 12.60% of 165187 cells (limit 10.0%)

and the exit status is 1. A missing file, a netlist without the level's
module, a top without slice instances and a level without standard cells
fail as well.

4. Not Checked
==============

The final netlists of both levels, which replace the databases above once
they exist.
