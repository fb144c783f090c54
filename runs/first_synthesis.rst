First synthesis and the number of lanes
=======================================

Run r01 synthesised the whole RTL at commit 241c30c with the project's synthesis script at the
slow corner: 75,930 cells, 18,294 registers and 0.746 mm2 of cells before scan replacement at six
lanes. The synthesis tool's estimate of the placed layout met the 8.928 ns clock with 0.22 ns to
spare.

To choose the lane count, the RTL of commit 0e4b044 was synthesised by the script of commit
3f3a491 at three lane counts. Each die follows from the scan-replaced cell area (6.26 um2 more for
each register) and the macro area at 55% utilisation, with the 1.6 to 1 outline and 10 um margins.
The six-lane die is the one that the floorplan stage computed.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area before scan (mm2)
     - macros (mm2)
     - die (mm2)
   * - 5
     - 62,867
     - 14,939
     - 0.617
     - 2.376
     - 5.71
   * - 6
     - 74,994
     - 17,787
     - 0.733
     - 2.852
     - 6.83
   * - 7
     - 87,672
     - 20,635
     - 0.855
     - 3.327
     - 7.95

Seven lanes cannot fit 7 mm2, so six lanes, the count nearest 85,000 cells inside the outline, is
built. The planned cell count is corrected to what six lanes synthesise to, 75,000 to 77,000 cells
in the runs that followed.

The first synthesis stored the lane field and the zero bits of every record in the record FIFO:
1,074 flops that only held constants. Storing only the 53 bits that vary took the count to 73,140
cells and 17,220 registers before the later changes of the lane.
