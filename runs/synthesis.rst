Synthesis counts
================

The cell counts below are those of synthesis at the slow corner, with every
register kept and the partitions read as black boxes at the top. Logic cells
leave out buffers and ties, as sign-off's size check does. The locked
``cells`` settings are 44,000 for the partition and 36,000 for the top, and
the size check allows 1.5 times each (66,000 and 54,000).

========================================== ============ ========== ============
Netlist                                    Logic cells  Registers  Clock gates
========================================== ============ ========== ============
Partition, first synthesis, ``DEPTH`` 12   11,253       5,284      36
Partition, clock mux of kit cells          11,155       5,284      36
Top, first synthesis of its own logic      49,289       13,699     64
Top, with the reissue lists                52,221       15,243     96
Top, with clock gates on wide registers    42,332       15,243     378
Top, as committed with two retires a cycle 43,665       15,355     378
========================================== ============ ========== ============

The plan expected about 22,000 cells per partition and 18,000 of the top's
own. The partition came out at half its estimate, and ``DEPTH``, which the
plan allowed between 10 and 12, cannot close that gap: each entry adds about
290 flops, and 12 is already the largest. The buffer depth was set from the
credit loop instead (see the specification, Elastic-buffer depth). The top
came out at 2.7 times its estimate, because it is dominated by flops: position
bits and tags of four 64-position queues, the in-flight and reissue lists of
four scoreboards, the crossbar's two register stages and the output stages.
Each flop that loads under an enable first cost an enable multiplexer as well.
Clock gates on the wide enable-loaded groups removed about 9,900 cells. The
planned sizes in the specification are corrected to these counts.

The first top placement, from the netlist of 49,289 cells, came within 5% of
the period: setup WNS -6.6 ps at SS with 5% derates after repair
(-315.9 ps before repair, on the reservation path from a partition's
``flush_active``). Registering ``flush_active`` at the top and holding the
reservation one cycle removed that path from the RTL.
