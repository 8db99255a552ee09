# IHP SG13G2 views used by every stage

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_dir $kit_ref/sg13g2_stdcell
set io_dir $kit_ref/sg13g2_io
set sram_dir $kit_ref/sg13g2_sram

set tech_lef $stdcell_dir/lef/sg13g2_tech.lef
set stdcell_lef $stdcell_dir/lef/sg13g2_stdcell.lef
set io_lef $io_dir/lef/sg13g2_io.lef

set stdcell_lib(slow) $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(fast) $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set stdcell_lib(typ) $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# Timing of the placed and routed levels reads the standard cells' Liberty that
# signoff reads, the copy in the flow's platform (the kit's views at its revision
# 0.1.3; $PDK_ROOT carries 0.1.4). On r13e's worst setup path the kit's own copy
# read 0.09 ns slower. Synthesis maps with the kit's copy.
foreach corner {slow fast typ} {
  set stdcell_timing_lib($corner) [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib [file tail $stdcell_lib($corner)]]
}
set io_lib(slow) $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set io_lib(fast) $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set io_lib(typ) $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# SRAM masters of the top level
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
foreach master $sram_masters {
  set sram_lef($master) $sram_dir/lef/$master.lef
  set sram_lib($master,slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  set sram_lib($master,fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  set sram_lib($master,typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# Cells kept out of mapping and repair. The platform bars the plain clock
# gates and the sighold cell, and pads must never serve as buffers.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

set tiehi_cell {sg13g2_tiehi L_HI}
set tielo_cell {sg13g2_tielo L_LO}
set buffer_cell {sg13g2_buf_1 A X}
