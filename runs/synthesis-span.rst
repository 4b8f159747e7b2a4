===========================================
First synthesis and the matched-filter span
===========================================

The whole RTL was synthesised by the flow's ORFS stage (flat, the area ABC script,
slow corner libraries) at two matched-filter spans, from the same commit with only
``MF_SPAN_BITS`` changed in a copy of the package.

.. list-table::
   :header-rows: 1

   * - ``MF_SPAN_BITS``
     - Cells
     - ABC buffers
     - Cells without buffers
     - Flip-flops
     - Cell area without buffers (um2)
   * - 4
     - 91,602
     - 47,332
     - 44,270
     - 6,974
     - 695,659
   * - 3
     - 90,487
     - 46,690
     - 43,797
     - 6,934
     - 684,349

The span moves about 470 cells a bit here, against the plan's 1,500, because the
matched-filter taps turned out cheaper than planned (about 380 cells a bit in the
unit's own synthesis). No span in the accepted range of 3 to 6 reaches 32,000 cells,
so we set the span to 3, the nearest. The trellis model decodes equally well at every
span from 3 to 6 (no errors in 172,800 bits at Es/N0 of 15 dB).

The design is about 37% over the planned 32,000 cells. The units that grew most
against the plan are the Farrow interpolator (6,543 cells against 3,000: six 8-bit by
13 to 15-bit multiply-adds), the FIFOs (3,710 against 1,500: 1,056 storage flops)
and the derotator (5,396 against 4,500). The locked ceiling is 64,000 cells, so the
size check is not at risk. Reducing the interpolator's fraction to fewer than 8 bits
is the largest saving left and was not tried.
