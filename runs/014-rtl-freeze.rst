Run 014: RTL freeze
===================

The RTL of both levels is frozen as it stands at commit ``83196e5``, the last
commit that changed ``rtl/``. Both levels have now been taken through a first
full pass from that RTL to GDS and a whole sign-off run (runs 007 and 013).

From here on a change to ``rtl/`` needs a reason from a report, a review or a
failing test, named in its commit and in a run record. CI checks coverage as
well as the bench and mutants on every landing.

What the freeze rests on, from the sign-off command's own runs on this RTL
(``make function-row function-top``, the CI steps):

==========================  ==============================  ===================
Check                       ``spb_row``                     ``spb_top``
==========================  ==============================  ===================
bench, 12 runs              pass                            pass
coverage, lines / branches  100% / 99.1%                    100% / 99.3%
mutants, all / control      96.7% / 100%                    100% / 95%
write / fit latency         30 / 5 cycles                   30 / 5 cycles
==========================  ==============================  ===================

The first full pass calls for one RTL change, which is not made here: the fit
port's column select misses setup by about 3 ns on the routed top (run 013),
because each ``data_group`` bit drives 128 multiplexers spread over the bank
field. Copies of the select registers beside each bank group would keep those
nets local without a change in latency. It waits for the next pass, with that
report as its reason.
