r04: size against LANES_PER_STATION after the RTL reductions
==============================================================

The study of r01 was repeated on the RTL as of commit f92a2f7, which no
longer builds dividers in the arbiters, shares the residual stage's bank
copies per station, and trims the calibration stage, the duplicate test and
the road generator's FIFO.

.. list-table::
   :header-rows: 1

   * - LANES_PER_STATION
     - Size in r01
     - Size now
     - Flip-flops now
   * - 2
     - 102,071
     - 93,585
     - 13,131
   * - 3
     - 128,549
     - 114,935
     - 15,603
   * - 4
     - 153,732
     - 136,486
     - 18,075

A step of four lanes now adds about 21,500 cells (5,400 a lane, 620
flip-flops a lane), and the rest of the block is about 50,600 cells. Two
lanes a station remains the setting nearest the planned 32,000 instances,
and it is still 2.9 times that figure and 1.5 times the 64,000-cell
ceiling. The default of 3 lanes is kept for the placement run r05.
