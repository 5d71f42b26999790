# ECO settings of the top, read by the ECO stage alone, so that a change
# here reruns the ECO and the stages after it, not synthesis.

# Threshold swaps only. The top's detailed route took over two hours on
# 8 threads, and the ECO's full reroute would take as long again.
set eco_reroute 0
