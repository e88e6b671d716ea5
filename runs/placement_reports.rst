Placement report excerpts
=========================

Summaries that ``flow/scripts/report.tcl`` wrote after placement (flow of
e49c583; the top's RTL is that of 6433c10). Slack in ps, ideal clocks, setup
at the slow corner and hold at the fast one.

link_port
---------

.. code-block:: text

   core_clk   max  slow  wns 168.835342 tns          0.0 failing 0
   core_clk   min  fast  wns -13.176973 tns       -190.2 failing 28
   rx_fclk    max  slow  wns 298.809692 tns          0.0 failing 0
   rx_fclk    min  fast  wns  13.474898 tns          0.0 failing 0
   scan_clk   max  slow  wns 5936.464844 tns          0.0 failing 0
   scan_clk   min  fast  wns -13.176973 tns       -190.2 failing 28
   tx_clk     max  slow  wns 271.948700 tns          0.0 failing 0
   tx_clk     min  fast  wns  13.567712 tns          0.0 failing 0
   tx_fclk    max  slow  wns -101.498116 tns     -12809.8 failing 144
   tx_fclk    min  fast  wns  66.813484 tns          0.0 failing 0
   cells 18878 area 3151.1 um2
   vt L    5750  30.5%
   vt R   11698  62.0%
   vt SL   1430   7.6%

permuter
--------

.. code-block:: text

   core_clk   max  slow  wns -442.472961 tns    -249990.4 failing 1517
   core_clk   min  fast  wns -13.734879 tns       -447.8 failing 59
   hclk       max  slow  wns 638.839294 tns          0.0 failing 0
   hclk       min  fast  wns   4.751448 tns          0.0 failing 0
   p0_rx_fclk max  slow  wns 413.637115 tns          0.0 failing 0
   p0_rx_fclk min  fast  wns 349.791992 tns          0.0 failing 0
   p0_tx_clk  max  slow  wns       none tns          0.0 failing 0
   p0_tx_clk  min  fast  wns       none tns          0.0 failing 0
   p0_tx_fclk max  slow  wns -101.175926 tns     -12788.6 failing 144
   p0_tx_fclk min  fast  wns  69.218384 tns          0.0 failing 0
   scan_clk   max  slow  wns 2774.481445 tns          0.0 failing 0
   scan_clk   min  fast  wns -13.734879 tns       -478.8 failing 215
   (ports 1 to 7 as port 0)
   cells 46906 area 8013.6 um2
   vt L   13599  29.0%
   vt R   29096  62.0%
   vt SL   4211   9.0%
