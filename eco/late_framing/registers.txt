u_sched.drain_status[4]	status bit 4 captures the late framing flag, where release 1.1 loads a constant 0
