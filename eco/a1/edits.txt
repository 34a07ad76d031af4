# A1 on the base layout: explicit connections of placed spare cells
# Each line is "pin INSTANCE PIN NET" (a new net where NET does not exist) or "rename INSTANCE NAME". A spare's
# pin leaves its island's tie, and a register's D pin leaves its old net. The nets on the right were found by
# function in the base layout's netlist (scripts/a1_terms.py).

# solve_ignored_q next state, regs island
pin spare_regs_nand2x1_3 A net19746
pin spare_regs_nand2x1_3 B _071068_
pin spare_regs_nand2x1_3 Y a1_solve_write_n
pin spare_regs_nand2x1_4 A net19746
pin spare_regs_nand2x1_4 B net16765
pin spare_regs_nand2x1_4 Y a1_clear_data_n
pin spare_regs_nor2x1_5 A scan_10_125336
pin spare_regs_nor2x1_5 B net10669
pin spare_regs_nor2x1_5 Y a1_solve_ignored_live
pin spare_regs_aoi22x1_7 A1 a1_solve_ignored_live
pin spare_regs_aoi22x1_7 A2 a1_clear_data_n
pin spare_regs_aoi22x1_7 B1 a1_solve_ignored_live
pin spare_regs_aoi22x1_7 B2 _058359_
pin spare_regs_aoi22x1_7 Y a1_solve_ignored_kept_n
pin spare_regs_oai22x1_8 A1 a1_solve_write_n
pin spare_regs_oai22x1_8 A2 _074525_
pin spare_regs_oai22x1_8 B1 a1_solve_ignored_kept_n
pin spare_regs_oai22x1_8 B2 a1_solve_ignored_kept_n
pin spare_regs_oai22x1_8 Y a1_solve_ignored_next

# The register, renamed, keeps its clock leaf and its scan links, and scan_10_125336 is its output on the chain.
# Leaf 127 clocks it 1.7 ps before leaf 130 on extracted wires, which the read path from it takes, while the
# set path into it has over 130 ps to spare (estimate).
pin spare_regs_flop_0 D a1_solve_ignored_next
rename spare_regs_flop_0 u_regs.solve_ignored_q

# STATUS read data bit 4
pin spare_regs_nor2x1_6 A _058359_
pin spare_regs_nor2x1_6 B scan_10_125336
pin spare_regs_nor2x1_6 Y a1_status_read_4
pin spare_regs_xor2x1_9 A _059084_
pin spare_regs_xor2x1_9 B a1_status_read_4
pin spare_regs_xor2x1_9 Y a1_rdata_4_near
pin spare_regs_bufx4_2 A a1_rdata_4_near
pin spare_regs_bufx4_2 Y a1_rdata_4
pin u_ahb.u_crossing.rdata_q[4]$_DFF_P_ D a1_rdata_4

# ID bits 1:0, solver island
pin spare_solver_xor2x1_9 A _058330_
pin spare_solver_xor2x1_9 B _059018_
pin spare_solver_xor2x1_9 Y a1_hrdata_0
pin u_ahb.hrdata_q[0]$_DFFE_PP_ D a1_hrdata_0
pin spare_solver_invx2_0 A _058331_
pin spare_solver_invx2_0 Y a1_hrdata_1_n
pin spare_solver_nand2x1_3 A a1_hrdata_1_n
pin spare_solver_nand2x1_3 B _059017_
pin spare_solver_nand2x1_3 Y a1_hrdata_1
pin u_ahb.hrdata_q[1]$_DFFE_PP_ D a1_hrdata_1
