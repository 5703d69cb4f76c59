read_rtlil miter.il
hierarchy -top harness
async2sync
opt_clean
formalff -setundef -clk2ff -ff2anyinit
opt_clean
setundef -undriven -anyseq
opt -fast
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -ascii -I -B -zinit -no-startoffset -map miter.aim -ywmap miter.ywa miter.aag
