# ELABORATION
proc
flatten

# Register arrays become plain flops, so that their loads are checked too.
memory
opt_clean

# SYNCHRONOUS RESETS AND ENABLES
opt_dff
opt_clean

# GATE LEVEL
techmap
opt_clean
