# ECO settings of the top, read by the ECO stage alone, so that a change
# here reruns the ECO and the stages after it, not synthesis.

# Threshold swaps only. The top's detailed route took over two hours on
# 8 threads; the ECO's reroute of changed cells and their neighbours, which
# keeps the other wires, has not been tried on the top.
set eco_reroute 0
