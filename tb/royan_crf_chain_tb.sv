// Top of the drain-order run (+test=chain) as a bench of its own. The
// sign-off bench holds at most twelve runs, all taken by the earlier runs,
// so this top wraps the same bench, as it is, for the sign-off's coverage
// and mutant checks ([[extra_bench]] in signoff/royan_crf.toml) and for
// make bench-chain.
module royan_crf_chain_tb;

  royan_crf_tb bench ();

endmodule
