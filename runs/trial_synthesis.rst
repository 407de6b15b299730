Trial syntheses at three edge FIFO depths
=========================================

The cell count was measured at EDGE_FIFO_DEPTH 2, 4 and 6 with ``make synth EDGE_FIFO_DEPTH=N`` (ORFS synthesis, ABC area script, slow-corner Liberty) at commit ec0dd1e. Logic cells exclude the ABC buffers, the tie cells and the six macros.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Buffers
     - Logic cells
     - Flip-flops
     - Standard-cell area (um2)
   * - 2
     - 27,015
     - 1,849
     - 25,164
     - 6,913
     - 524,708
   * - 4
     - 37,845
     - 6,725
     - 31,118
     - 8,577
     - 689,995
   * - 6
     - 42,401
     - 7,348
     - 35,051
     - 10,241
     - 810,439

Each step of two records per channel adds about 3,000 to 6,000 logic cells, mostly flip-flops of the 32 edge FIFOs. Depth 4 comes nearest 30,000 logic cells and is the default. The planned size of 30,000 holds, so the estimate of 19,000 in the plan (review finding R8) was low by about 12,000 cells. Most of the difference is the matchers (about 2,200 cells each instead of 500, mainly the accept queue and output FIFO) and the flip-flop count of the capture units.

The first synthesis at depth 6 (commit 42c066c, before the depth was chosen) gave 41,855 cells and 34,470 logic cells.
