read_db $::env(DATABASE)
define_corners ss ff
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
foreach corner {ss ff} { read_spef -corner $corner $::env(SPEF) }

# PORT BUDGETS
# With the tree marked as built, the SDC's budgets count from the mean clock
# arrival of the routed registers, and write_sdc gives them as delays
# against the register pin nearest that mean.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUT)

# write_sdc names the library of each driving cell, which is the slow one
# here. The name is taken out so that the file reads at either corner.
set file [open $::env(OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
