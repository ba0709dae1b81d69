Whole sign-off of the base revision: pass
=========================================

With the stale antenna row removed from the pending list, the whole sign-off
ran again on the layout of record r05 (commit 5cd0a04), in both modes at the
three corners, in 20 minutes on eight cores. Every check passed, and the record
check held the figures to runs/signoff.csv::

    figures: bench_frame_cycles=4160 bench_photons_per_frame=2048 synth_cells=25368
      die_area_um2=7.3551e+06 core_area_um2=7.0204e+06 cell_area_um2=4.0365e+05
      power_mw=114.43 period_ns=13.333 setup_slack_ns=0.85269 hold_slack_ns=0.079859
    SIGNOFF PASS twine_lis: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks (``make checks``) passed on the same layout: the scan
shift through all six chains, the four-state reset simulation, the port traces
of the final netlist against the RTL on the workload and hazard runs, and the
layout targets.

This signs off the base revision only. The saturating-accumulation revision,
which must close at the same targets, has not been built, so the design as a
whole is not signed off. The figures of power, IR drop and the SRAM paths rest
on the macros' typical-only views and are estimates. ``make signoff`` as one
command from a clean checkout was not run; its parts (the flow to GDS, this run
and the checks) ran one after another on this machine.
