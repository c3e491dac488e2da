# Clock-gate latency model of placement, written by scripts/gate_latency_fit.py (make gate-latency)
# from run 21's tree database (GATE_STAGE=cts, placement parasitics, commit 0e11ebd). Do not edit; run the generator again.
# Insertion delay below a clock gate at the slow corner, in ps: a + b * log2(registers below it).
# 170 gates, insertion 87.7 to 175.3 ps; fit error median 8.9 ps, 90th percentile 20.4 ps, largest 24.6 ps
set gate_latency_fit {7.7 15.94}
