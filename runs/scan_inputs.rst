Scan inputs
===========

Run macro-hold
--------------

With functional mode met, the scan-shift constraints still failed hold at
the first flop of two chains::

    scan_in[0] (in)                                    0.434 data arrival
    lane[0].u_lane.bank[0].ring[1][63]$_DFF_P_/SCD     0.580 clock, less hold 0.491
    slack (VIOLATED)                                  -0.057

The functional constraints, which the flow repairs against, gave the scan
inputs the minimum of the other south inputs, 0.1 ns, while scan shift gives
them 0 ns. Scan inputs, scan_en and test_mode come from the top's west-edge
ports through wires only, so their functional minimum is now 0 ns as well.

Run scan-inputs
---------------

Both modes met hold (0.097 ns slow, 0.008 ns fast). A later netlist then
failed again at a scan input in both modes (-0.036 ns fast), on a first flop
that stood beside its pin: the estimated wire from the pin had hidden how
short the path was, as at the macros.

Run scan-in-delay
-----------------

Each chain now begins with a delay cell (sg13g2_dlygate4sd3_1) between its
scan input and its first flop, placed with the chain.

=========================== ============== ===============
figure, scan shift          scan-inputs    scan-in-delay
=========================== ============== ===============
setup WNS, slow (ns)        1.286          1.669
hold, slow (ns)             0.097          0.103
hold, fast (ns)             0.008          0.005
=========================== ============== ===============

The chains are stitched but were not simulated; a shift test through every
chain is still to be run.
