Whole sign-off of the base revision
===================================

The whole sign-off ran on the layout after the slew stage and the scan fix
(record r03), with every check in both modes at the three corners. It took 25
minutes on eight cores. Every check passed but two::

    FAIL  antenna   0 of 1 items passed
          fail nets: 7 nets break an antenna rule: _00886_ on met4 at u_bank1.u_acc_s.u_macro/din0[15]
          (ratio 6797.47, at most 400.00), _00965_ on met4 at u_bank1.u_acc_s.u_macro/din0[26] ...
    FAIL  record    runs/signoff.csv has no row for twine_lis
    SIGNOFF FAIL twine_lis (not signed off): 28 passed; failed: antenna, record

The record failed only because no figures had been recorded yet. The run was
repeated with ``--record`` and runs/signoff.csv committed from it.

Main figures of the run:

=========================================  ===============================
Figure                                     Value
=========================================  ===============================
setup slack, worst                         +0.685 ns (core_clk, ss_100C_1v60)
hold slack, worst                          +0.078 ns (reg_wdata[9], ff_n40C_1v95)
clock-pin slew at tt                       117.9 ps (bar 150)
port register skew, core_clk at ss         0.297 ns (bar 0.5)
clock latency, mean                        5.33 ns
power, workload run                        114.4 mW (90.3 mW in the SRAMs)
static IR drop                             0.44% (7.8 mV)
utilization                                45.9% after routing
router violations, DRC, LVS                0, clean, clean
bench frame_cycles, photons_per_frame      4160, 2048
=========================================  ===============================

Power and IR drop rest on the SRAMs' typical-only views and the 5 mW per macro
that the limits give, and the SRAM paths on their typical timing with a 10%
derate, so these figures are estimates. The worst setup path runs inside the
register file (u_regfile.ack_level to u_regfile.access_wdata[26]); its cause was
not analysed in this run.

The project's own checks on the same layout (``make checks``) passed: the scan
shift through all six chains (1225 x 5 and 1224 flops), the four-state reset
simulation (47,733 checks, none unknown), the port traces of the final netlist
against the RTL (69,615 workload and 60,132 hazard cycles, no difference) and
the layout targets. Insertion delay at ss: core_clk 3.42 to 4.14 ns, fs_clk 1.90
to 2.22 ns, reg_clk 0.64 to 0.74 ns.

Open: the antenna nets. All seven are data nets from a bank's adder into the
din0 pins of its south macro, routed on met4 along the macro edge. The router's
own antenna check passes them, so its repair never acts there. They stand in
the pending list until a diode or buffer is placed beside those pins.
