rtl/gsf_pkg.sv
rtl/gsf_sync.sv
rtl/gsf_sram.sv
rtl/gsf_reset.sv
rtl/gsf_ring_node.sv
rtl/gsf_regfile.sv
rtl/gsf_ring.sv
rtl/gsf_init.sv
rtl/gsf_port_in.sv
rtl/gsf_intake.sv
rtl/gsf_tracker.sv
rtl/gsf_region.sv
rtl/gsf_bank.sv
rtl/gsf_recall.sv
rtl/gsf_result.sv
rtl/guwahati_sf.sv
