bind pct_regs proof_request_lemma u_request_lemma (.*);
