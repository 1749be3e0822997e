# The partitions are the hardened block, built at WIRES = 8. The top passes
# WIRES down, so elaboration names them by the parameter: make them the
# block again, and stop if the top was built with another WIRES.
set derived {$paramod\whf_hitfind\WIRES=s32'00000000000000000000000000001000}
select -assert-mod-count 1 $derived
blackbox $derived
yosys rename $derived whf_hitfind
chtype -map $derived whf_hitfind
select -assert-mod-count 1 =whf_hitfind
select -assert-count 4 =whf_top/t:whf_hitfind
