Run 018: spb_top on the partition's provisional views
=====================================================

While the partition was being routed (run 017), the top was taken to global
route on the views of the partition's placed database, to judge the new
outline and the second-pass changes early:

* the frozen outline, a die of 1,538.88 x 3,539.43 um, which widens the spine
  to 696.00 um and deepens the north band to 665.28 um;
* repair to the bus plan's repeater spacing of 400 um at placement, after the
  tree and at global route;
* a 4x buffer beside every partition input whose net comes from more than
  40 um away (755 of them), so that the partition sees the transition that it
  was signed off with;
* tie cells shared by placed pins within 20 um, up to the kit's fanout of 8,
  which removed 4,656 of the 7,523;
* a pin driver and delay buffers for each partition's ``clk`` pin, and a
  budgeted advance for the banks' clock, set by the slack of the requests into
  the banks against that of their read data.

The provisional views have no clock tree inside the partition, so the
partition's ``clk`` pin loads the trunk with every flip-flop's clock pin. The
trunk then took 3.5 ns to ``u_row3`` and the balancing added up to 15 delay
buffers a partition and left the pins 1.36 ns apart, with 3.2 ns of transition
at the last delay buffers. The clock figures of this run are therefore not
meaningful, and the pin drivers became ``sg13g2_buf_16`` with the delays in
front of them.

Global routing ended with 1,253 gcells of overflow, nearly all vertical over
the east bank flank (x = 1,100 to 1,500 um, y = 2,200 to 2,900 um), against 71
in run 016::

    Metal4          599457        216583           36.13%             0 /  4 / 461
    Metal5         1052593         53893            5.12%             5 /  1 / 246
    TopMetal1         196426         21689           11.04%             0 /  2 / 520

Most of the nets there were repair nets of the bank read data and write
records. The repeater spacing had put repeaters on the nets between the north
band and the east banks' channels, and legalization moved them into the
channels of other banks, so their routes ran straight north over the banks,
where only TopMetal1 runs vertically. The repeaters now go on every net but
those with a pin on a bank or on a cell in a bank channel, which repair to the
slew and capacitance margins alone. Run 019 takes the top again on the
partition's final views.

=============================  ============  ============
Figure                         Run 016       Run 018
=============================  ============  ============
repeaters at placement         --            6,777
tie cells                      7,523         2,867
setup after the tree           -0.015 ns     -0.215 ns
setup at global route, before  -3.384 ns     -2.204 ns
repair
global-route overflow          71            1,253
=============================  ============  ============

The run was stopped after global routing.
