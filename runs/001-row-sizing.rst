Run 001: first synthesis of spb_row and the choice of LANES
============================================================

The first full-size synthesis of the row partition was made for each allowed
value of ``LANES`` at the slow corner, with the flow's synthesis script
(``make synth-row``), to set ``LANES`` nearest the planned 18,000 cells. Cells
are counted without ABC's buffers, since the floorplan stage removes them and
repair puts back only what the placed wires need.

=====  ===========  ================  ===========  ============  ==========
LANES  All cells    Without buffers   Area (um2)   Flip-flops    Tie cells
=====  ===========  ================  ===========  ============  ==========
1      18,099       16,119            217,490      1,377         not read
2      20,160       17,963            244,754      1,561         1,159
3      22,424       20,021            270,033      1,740         not read
=====  ===========  ================  ===========  ============  ==========

``LANES`` = 2 comes nearest 18,000 (17,963), and it is also the largest value
that can reach the goal of three clusters per lane and bin, because pads 1 to
16 hold at most eight maxima (see the design review, case 13). It stays the
default in ``spb_row``.

More than a thousand of the cells are tie cells: every flip-flop of the kit has
a reset pin, and each flip-flop without a reset gets a tie on it.

The top's own logic, synthesized with the partitions and SRAMs as black boxes,
came to 23,817 cells without buffers and 448,049 um2, with 5,724 flip-flops,
against the plan's estimate of 15,000 cells and 285,000 um2. Most of the
difference is flip-flops: 722 ADC pin registers, the four rows' column tables
(16 points of 38 bits each), the record frame and the read and write registers
beside the 16 banks. The outline follows the measured figure, not the estimate.
