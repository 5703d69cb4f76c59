read_verilog -formal cut_point.v
proc
design -stash cut_points

read_rtlil gold.il
design -stash gold
read_rtlil gate.il
design -stash gate

# registers and ports matched by name
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist unmatched.txt gold gate miter
hierarchy -top miter
select -assert-none miter/o:* miter/t:$equiv %co1:+[Y] %d
tee -q -o matched.txt select -count miter/t:$equiv
rename -wire -suffix _equiv miter/t:$equiv
techmap -map %cut_points miter
select -assert-none miter/t:$equiv

read_verilog -formal -sv harness.sv
hierarchy -top harness
proc
flatten
chformal -lower
setattr -unset hdlname
write_rtlil miter.il
