# proof units
# Each unit is proved at the ports of its top with the modules in cut taken out. Their outputs become inputs that
# both designs share and their inputs are compared, which is sound only for a module whose file is unchanged. A
# lemma is proved on the new RTL alone, with the modules in lemma_cut taken out as well, and then assumed in the
# equivalence. The files in mended are read with the new RTL alone in the equivalence, and their assumptions leave
# out the runs in which the RTL was mended on purpose.

dict set units register_port {
  top pct_top
  cut {pct_input pct_lane pct_unwrap pct_fusion pct_filter pct_lookahead pct_fine_divider pct_sram_512x64}
  environment {proofs/environment.v proofs/pct_top_environment.sv}
  lemma {proofs/request_lemma.v proofs/request_lemma.sv}
  lemma_cut {pct_trigger pct_log}
  mended {proofs/mended_cases.v proofs/mended_cases.sv}
}
