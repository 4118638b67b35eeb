Q3: clock-pin slew beside the SRAMs
===================================

The first whole sign-off of the partition (run Q2's layout) passed every check but
``clocks``:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 75.776 ps (at most 60),
                 g_lane[3].u_lane.u_prbs.word_errors[1]$_DFF_P_/CLK; 32 of 3333 pins over

The 32 pins are the flops that share a leaf net with an SRAM clock pin. Each SRAM hangs
on the leaf net of the nearest ungated tree buffer so that it sees the flops' arrival,
and the SRAM's clock pin load, with up to 51 um of wire to it, slows the edge on the
whole net. Smaller leaf clusters (10 sinks within 12 um instead of 20 within 20) were
tried first and made it worse (97.7 ps), since the leaf buffers got smaller. The fix
swaps the buffer that drives each SRAM's leaf for ``BUFx12f``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Q2
     - Smaller clusters
     - Q3
   * - Worst clock-pin slew at TT (ps)
     - 75.8
     - 97.7
     - under 60 (clocks passes)
   * - Setup WNS, SS (ps)
     - +36.6
     - +54.3
     - +69.9
   * - Hold WNS (ps)
     - +16.2
     - +14.9
     - +8.2

The same step serves the top, whose capture SRAMs hang on its tree in the same way.
