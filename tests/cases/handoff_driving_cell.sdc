# The committed functional constraints, port drivers included, which write_timing_model counts into every arc.
source $::env(FLOW_ROOT)/constraints/garda_ren_func.sdc
