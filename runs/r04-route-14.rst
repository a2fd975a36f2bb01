=====================================
R04-14: routed design of record
=====================================

1. Run
======

Run ``route_run14`` took the RTL of commit ``901ff43`` from placement to
the GDS with ``make gds ROUTE_OVERFLOW_LIMIT=1``, on the floorplan of
``route_run9`` and with the fixed timing script. Its DEF and GDS are
``build/flow/final/rca_final.def`` and ``build/flow/final/rca_final.gds``,
which ``signoff/rca.toml`` names.

2. Results
==========

The table gives the figures after routing. Timing uses the extraction of
the routed database, read back as SPEF, with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, worst and total (ps)
     - +22.5, 0.0
   * - Hold at SS, worst (ps)
     - +41.3
   * - Hold at FF, worst and total (ps)
     - +14.2, 0.0
   * - Clock-pin slew, slow corner (ps)
     - 39.8
   * - Port registers against the mean arrival (ps)
     - +13.2 (``clk``, mean 437.2), -4.7 (``hclk``, mean 321.9)
   * - Overflowing places for the gate
     - 1, one track over
   * - Router violations
     - 0
   * - Antenna violations (flow's check)
     - 0
   * - Wire
     - 769,918 um, 773,050 vias
   * - Cells without fill and taps
     - 78,781, and 7 macros
   * - Cell and macro area
     - 19,500.9 um2, of which 7,724.6 um2 macros and 163.6 um2 taps
   * - Utilization of the L (cells and macros over 35,030 um2 of core)
     - 55.2%

Hold at the SRAM pins is timed with the macros' own hold values at both
corners, and the flow's hold margin is 20 ps.

The sign-off command's routing check, run alone on the final DEF, passed::

    PASS  routing      6 of 6 items passed, 517 s
    N/A   antenna      the kit has no antenna rules

3. Open
=======

The gate passes only with ``ROUTE_OVERFLOW_LIMIT=1``. With the default of
0, ``make gds`` stops before detailed routing on the place of R04-9.

The IR drop with M6 straps at 10.8 um was not computed, and neither the
timing nor the electrical checks of the sign-off command were run on this
database. The feed points for its IR check are written by
``make power-sources`` into ``signoff/rca.sources.toml``.
