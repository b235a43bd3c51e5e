// Binds the core sleep checker into the clock gate checker's bench, so that
// the sign-off bench's tests run with it.
bind fbc_tb_gate_check fbc_tb_sleep sleep_check (.*);
