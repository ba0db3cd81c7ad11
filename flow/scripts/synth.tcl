# Slice synthesis

# Map to LVT alone, so that SLVT cells appear only where timing repair puts them
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
puts "Synthesis dont_use: $::env(DONT_USE_CELLS)"

source $::env(SCRIPTS_DIR)/synth.tcl
