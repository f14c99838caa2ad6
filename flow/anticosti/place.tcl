# Setup repair on the legal placement, since the timing-driven placer sizes and buffers the
# long spine wires only coarsely. Hold waits for the clock tree.
repair_timing_helper -setup
detailed_placement

# supplies of the buffers that timing repair added after the power grid
global_connect
