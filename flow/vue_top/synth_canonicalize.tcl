# The black-box tiles keep the parameters that slang elaborated, generate variables included, and OpenSTA
# can't read a parameterized instance of a LEF macro. The top never overrides them, so they are dropped.
setparam -unset BANKS -unset bank -unset lane t:vue_tile

# The owner flag of each bank, the vertex slice registers and the reset fan-out are registered once per copy so that
# each copy sits beside its loads. opt_merge would fold every copy into one flop, so the copies are kept. The slices'
# address, write mask and bank registers were not on the list, and slice 0's copies drove all 32 SRAMs across the die
# (setup -99.2 ps at SS on global-route parasitics and -55.3 ps routed, on the regions pass). The two spines register
# the same lane data, and merged they left one register between the pairs driving both spines' tiles (the run record
# of the top's second placement), so each spine keeps its own near and far stages.
foreach register {vertex_owns_q half_q select_half_q ram_addr ram_wr_mask bank_q select_bank_q tile_reset_n
                  core_reset_n vertex_reset_n spine_reset_q slice_reset_q near_index_q near_operand_q far_index_q
                  far_operand_q} {
    setattr -set keep 1 w:$register %ci1 t:\$dff %i
}
