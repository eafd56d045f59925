# Figures of the timing views that differ from the netlist's by more than
# the view check's tolerance (5 ps), each with its reason. Read by
# scripts/view_check.py (make view-check); see runs/view_check.rst.
level,corner,kind,pin,reason
pxd_top,*,setup,rst_n,"rst_n is asynchronous: the SDC bounds its path to the first synchroniser stage by set_max_delay 500 -ignore_clock_latency (met inside the block: 45.8 ps of data at SS in run release_1_0), not by a setup check against clk. write_timing_model writes that path as a setup arc of data less the stage's clock latency (-405.7 ps at SS in that run); the netlist figure is the period less the bound's slack (545.8 ps). Neither bounds the integrating level's reset, which is asynchronous to clk."
