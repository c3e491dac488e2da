# Clock-gate latency model of placement, written by scripts/gate_latency_fit.py (make gate-latency)
# from run 23's tree database (GATE_STAGE=cts, placement parasitics, commit 20af269). Do not edit; run the generator again.
# Insertion delay below a clock gate at the slow corner, in ps: a + b * log2(registers below it).
# 170 gates, insertion 88.6 to 178.8 ps; fit error median 9.9 ps, 90th percentile 20.1 ps, largest 27.1 ps
set gate_latency_fit {9.2 15.75}

# Extra input and output delay of the core ports at placement, in ps: the tree's clock arrival
# around the reference register, and the median hold padding on an input that feeds logic.
# reference arrival 412.7 to 476.5 ps, register mean 404.1 to 464.8 ps; hold padding on 10 inputs that feed logic, median 25.7 ps, largest 99.1 ps
set port_latency_fit {98.1 52.1}
