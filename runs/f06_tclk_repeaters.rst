F06: tclk repeaters, and the reroute's movement after repair
============================================================

``make signoff`` on a clean clone of commit e60c9fb (98 minutes on 8 threads). Against F05 it
splits the tclk run to the hclk and refclk scan clock muxes with repeaters in the balance step;
every other stage is F05's.

Slew. F05's record put the delay cells' input slew down to their do-not-touch mark. That was
wrong: F03's routed database has the same net, unbuffered, from the tclk port buffer at (44.2,
2.7) to the sclk mux at the west edge and to both first delay cells at (131.6, 92.3) and (137.9,
95.0), and it came in under the limit by chance of routing. Here the balance step puts a
BUFx6f beside the two muxes and three more along the 181.6 um run, 45 um apart::

   tclk repeater run of 181.6 um from the port buffer in 4 pieces
   u_mux_sclk      3348 registers, mean tclk arrival  422.4 ps
   u_mux_hclk       213 registers, mean tclk arrival  416.5 ps
   u_mux_refclk      29 registers, mean tclk arrival  427.1 ps

On the routed design the worst input slew on the tclk repeaters and delay cells is 75.5 ps at SS
(F05: 364.5 ps), and sign-off's ``electrical`` check found nothing left under the pending row
for that slew.

Timing. Sign-off failed on slack::

   FAIL  slack        33 of 36 items passed, 86 s
           fail setup/func/SS: -0.004541 ns (at least 0), tap_digits[16]$_DFF_P_/QN to u_fir.phase_sum[2].stage3_level[0].rows[161]$_DFF_P_/D; 4 of 7753 endpoints miss, by 0.01028 ns in all
           fail hold/func/FF: -0.008859 ns (at least 0), u_coef_store.sram_wdata[0][29]$_DFFE_PP_/QN to u_coef_store.u_sram_c0.u_ram/wd_in[29]; 1 of 7726 endpoints miss, by 0.008859 ns in all
           fail hold/shift/FF: -0.008859 ns (at least 0), u_coef_store.sram_wdata[0][29]$_DFFE_PP_/QN to u_coef_store.u_sram_c0.u_ram/wd_in[29]; 1 of 11332 endpoints miss, by 0.008859 ns in all
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: slack, electrical

(``electrical`` fails only because its pending row has nothing left to hold.) The stages show
where the slack went::

   grt        func setup -51.4 ps after repair (global-route parasitics)
   eco        func setup -17.4 ps routed; repaired to +5.3 ps (margin 5 ps); after the reroute -10.3 ps
   eco_shift  shift hold repaired with 5 ps; after the reroute func setup -4.5 ps, func hold -8.9 ps at FF

Each repair stage on the routed design destroys every wire and routes again from the guides
(rerouting only the changed nets once stopped on DRT-1231), and that reroute moved the worst
setup slack by 15.6 ps and a repaired hold slack by 13.9 ps. F02 showed the same movement the
other way (-12.8 ps repaired, -1.1 ps signed off). The margins of 5 ps could not absorb it; they
are now 20 ps for setup and 15 ps for hold (commit 245531c).

Other figures: insertion 344.8 ps (trunk report, routed), register skew 60.2 ps, all sinks
63.8 ps; clock-pin slew 55.3 ps at TT; static IR drop 2.459%; 37,258 placed cells; 64.3 mW;
idle power 6.94% of load; wake 2.030 cycles; shift simulation of the final netlist passed on all
eight chains.
