Top on the frozen strip RTL (T4, stopped)
=========================================

The top was built again with the strip's new link control (commit 38cc7bb)
on views written one corner a session from the routed partition R2
(runs/vdec_core_route_2.rst), four threads.

The tree step first stopped in ``clock_fanout.tcl``: the builder left the
root of the ``hclk`` tree with 32 branches, and the script split a net into
two buffers at most. It now splits a net into groups of at most eight loads
(up to eight buffers).

After the clock tree the setup repair stood at -4.55 ns on 617 endpoints,
and global routing (no overflow, 305 mm) left -4.89 ns on 655 endpoints,
all on the partition's outputs through the clamps to the request and sample
ports::

    u_core/req_data[14] (vdec_core)   0.32 pF  slew 1.97 ns  arrival 4.91 ns
    u_clamp/_567_/Y (sg13g2_inv_1)             slew 0.79 ns  arrival 6.05 ns
    req_data[14] (out)                                       arrival 6.71 ns
    required 3.54 ns (max delay 7.14 ns less the output delay of 3.60 ns)

The partition's output pins drive the wire to the clamp cells at the strip's
west end without a buffer, and neither repair buffered these nets, as neither buffered
the partition's long nets into SRAM pins (runs/vdec_core_route_2.rst). The
view's own clock-to-output at light load is 3.30 ns, below R1's 3.68 ns, so
the miss comes from the load. The run was stopped in the repair at global
route and is not routed. The top of record stays T3 (runs/vdec_top_trial_1.rst),
built on R1 and the strip RTL before the freeze.
