Antenna buffers at the accumulator data pins
============================================

The whole sign-off of record r04 failed its antenna check on seven nets, all
from a bank's adder into the din0 pins of its south macro. The report of the
worst net shows where the ratio comes from::

    Net: _00886_
      Pin:   u_bank1.u_acc_s.u_macro/din0[15]
        Layer: met4
          Partial area ratio: 6797.47
          Required ratio:  400.00 (Side area) (VIOLATED)

The net joins the adder output in the middle of the central channel to the
data pins of both macros of the bank with one met4 run of about 255 um. The
SRAM inputs carry only 0.06 um2 of gate area, so the met4 side area of 431 um2
gives a ratio of about 7,000. The output diffusion of the driver, the antenna
buffer that the router's repair had added, or any practical number of diodes
raise the allowed ratio only to about 2,800, so the wire itself had to become
short. The router's own antenna check passed these nets and never repaired
them.

The route stage now puts a sky130_fd_sc_hd__buf_2 beside each of the 256 data
pins of the accumulator macros, 4 um outside the macro edge, before global
routing. Only a short stub then reaches each pin.

=============================  ==================  ==================
Figure (whole sign-off)        r04                 r05
=============================  ==================  ==================
antenna nets                   7                   0
setup slack                    +0.685 ns           +0.853 ns
hold slack                     +0.078 ns           +0.080 ns
clock-pin slew at tt           117.9 ps            122.5 ps
port register skew, core_clk   0.297 ns            0.311 ns
cell area                      402,144 um2         403,653 um2
utilization after routing      45.9%               45.9%
power                          114.4 mW            114.4 mW
static IR drop                 0.44%               0.44%
=============================  ==================  ==================

The run that measured r05 (with ``--record``, which wrote runs/signoff.csv)
still ended in SIGNOFF FAIL, on one item only: the pending row for the antenna
check, under which nothing failed any more. The row was removed and the whole
sign-off run again (record r06).
