# test_mode held low again (see flow/whf_top/pre_resize.tcl), then the
# supplies of the new buffers
set_case_analysis 0 [get_ports test_mode]
set net [[[ord::get_db_block] findBTerm test_mode] getNet]
puts "post_resize.tcl: the test_mode port drives [llength [$net getITerms]] pins"
source $::env(FLOW_DIR)/connect.tcl
