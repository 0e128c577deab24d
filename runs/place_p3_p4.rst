================================================
P3 and P4: placement of the timing fixes
================================================

Both runs: ``make place`` in a scratch work folder, 8 threads, flow as at
commit ``7c00bd5``.

P3 (``50f7708``) put prefix adders on the CMAC pre-adders and the Newton
divider's start path. Newton went from -0.475 to +0.32 ns; the CMAC endpoint
improved from -2.34 to -1.13 ns but still failed, because 5.3 ns of the path
lay in the engine's operand multiplexer and the wire across the strip before
the adder::

    CMAC                           -1.128 ns  to u_cmac/p0_a_sum_q[17]$_DFFE_PN0P_/D

P4 (``65d719c``) registers the CMAC's operands at its input (one more cycle of
CMAC latency, three more engine cycles a job)::

    wns max -0.33
    tns max -5.41
    clk period_min = 9.03 fmax = 110.80
    CMAC                            0.384 ns  to u_cmac/acc_re_q[30]$_DFFE_PN0P_/D
    sequencer                      -0.331 ns  to u_seq/smax_q[13]$_DFF_PN0_/D

=============  ===========  ===========  ===========
Run            P2           P3           P4
=============  ===========  ===========  ===========
WNS, ns        -2.34        -1.13        -0.33
TNS, ns        -59.17       -6.23        -5.41
fmax, MHz      90.6         101.8        110.8
=============  ===========  ===========  ===========

P4 is within the 5% of the period (0.43 ns) that the plan allows at
placement. Its clock tree and the repair after it (``make cts``, 6 minutes)
left no setup or hold violation at the repair and these final figures::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0032] Inserted 3128 hold buffers.
    worst slack max -0.03
    worst slack min 0.05

The 3,128 hold buffers include the 0.40 ns margin on SRAM inputs (design
review DR-8); hold at the slow corner is judged only by the routed run. Its worst path is the sequencer's running peak of the detector
averages, fed from the raw ports at both ends of the strip; a register on
those averages at the sequencer is the next fix if repair after the tree
does not close it. Global route (``make route``, 9 minutes) found no overflow on Metal2 to
Metal5 (Metal2 50% used) and kept timing::

    Total          3305366        781715           23.65%             0 /  0 /  0
    wns max -0.01
    hold violation count 0
    max slew violation count 82

Not run on P4 at the time of this record: detailed routing, extraction,
sign-off. The 82 slew violations left after global route are the next
item.
