// ----------------------------------------------------------------------------
// far_edges.f : source clocks whose falling edges never come close
// ----------------------------------------------------------------------------

// vid_clk at exactly 1.5 sys_clk periods. Its falling edges stay about 2 ns
// from every sys_clk edge, so no switch can close a gate on a close edge pair.
+vid_half_ns=6.9443
+vid_offset_ns=2.0148
