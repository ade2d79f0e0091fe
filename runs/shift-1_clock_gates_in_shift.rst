shift-1: clock gates in the shift SDC
=====================================

The shift SDC holds ``test_mode`` and ``scan_en`` at 1, so the SE pin of every clock gate is constant 1. The installed
OpenSTA then disables the gate's CLK to GCLK arc, which leaves every flop behind the transform datapath gate without a
path and gives clk_h and clk_q no source latency, since both are generated on gate copies from the core_clk port. The
placement check had set SE to 0 by case analysis itself, so it never saw this, while the hand-off views and the top read
the shift SDC as it stood.

The shift SDC now takes the gates' SE as 0 (constraints/shift.sdc, with its reason). The gates pass the clock in shift
whatever SE is, and with SE at 0 the clock is timed through the enable latch at its real arrival. The placement check no
longer works round the gates: it fails a gate that the mode's SDC leaves without a clock edge.

Runs
----

All on run flow-8's databases (commit 6db2342 for the SDC and check, the probe of commit this record lands with).

``make check-place-shift`` on 3_3_place_gp.odb::

   check_place: passed with shift.sdc

The same check with the shift SDC of commit 831281c::

   FAIL: clock gate u_clock_reset.u_clk_h_gate.u_macro passes no clock edge in shift_before.sdc
   FAIL: clock gate u_clock_reset.u_clk_q_gate.u_macro passes no clock edge in shift_before.sdc
   FAIL: clock gate u_fft_engine.u_datapath_gate.u_macro passes no clock edge in shift_before.sdc
   FAIL: check_setup: 5199 lines in .../check_setup_shift_before.txt, first: Warning: There are 5198 unconstrained endpoints.

``make shift-clock-probe`` (scripts/shift_clock_probe.tcl) on 4_cts.odb, slow corner, placement parasitics. With the new
SDC every one of the 20 gates (the three gates and their regional copies) passes the clock and no endpoint is
unconstrained. A flop behind the datapath gate's region 3 copy is captured at its tree arrival::

   shift clock probe: 20 clock gates, 0 pass no clock edge
   shift clock probe: 0 unconstrained endpoints
   shift clock probe: setup path to u_fft_engine.work_read_address[14]$_DFF_P_, behind u_fft_engine.u_datapath_gate.region_3.u_macro
     19.96 10296.28 ^ u_fft_engine.u_datapath_gate.region_3.u_macro/GCLK (ICGx5_ASAP7_75t_SL)
      0.85 10366.46 ^ u_fft_engine.work_read_address[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           8987.63   slack (MET)

and the clk_q chain's capture flop takes the source latency from the core_clk port through the trunk to its gate copy::

   shift clock probe: hold path to u_clock_reset.q_run$_DFF_P_ (clk_q)
     10.07   10.07 ^ core_clk (in)
     15.11  360.72 ^ u_clock_reset.u_clk_q_gate.region_6.u_macro/GCLK (ICGx6p67DC_ASAP7_75t_SL)
      4.03  449.06 ^ u_clock_reset.q_run$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             36.74   slack (MET)

With the old SDC the probe fails. All 20 gates pass no clock edge, 5,198 endpoints are unconstrained, the datapath flop
has no path ("No paths found."), and the same clk_q capture clock starts at the gate output with no source latency::

   shift clock probe: 20 clock gates, 20 pass no clock edge
   shift clock probe: 5198 unconstrained endpoints
      0.00    0.00 ^ u_clock_reset.u_clk_q_gate.region_6.u_macro/GCLK (ICGx6p67DC_ASAP7_75t_SL)
      4.03   88.35 ^ u_clock_reset.q_run$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The capture clock read 360.7 ps early at SS there. The slack of this short path is the same either way, since launch and
capture both lose the latency, but a path that enters a gated domain from an ungated one is timed 360 ps out.

Not run here: the probe on the final database and the hand-off views (``make check-views``) with this SDC.
