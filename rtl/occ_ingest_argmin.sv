// Initial label of a block: the lowest data term, ties to the lower label.
module occ_ingest_argmin (
  input  logic [39:0] data_terms,
  output logic [1:0]  label
);

  logic [9:0] term0;
  logic [9:0] term1;
  logic [9:0] term2;
  logic [9:0] term3;
  logic       low_pair_upper;   // label 1 beats label 0
  logic       high_pair_upper;  // label 3 beats label 2
  logic [9:0] low_pair_best;
  logic [9:0] high_pair_best;
  logic       high_pair_wins;

  assign term0 = data_terms[9:0];
  assign term1 = data_terms[19:10];
  assign term2 = data_terms[29:20];
  assign term3 = data_terms[39:30];

  // PAIRS
  assign low_pair_upper = term1 < term0;
  assign high_pair_upper = term3 < term2;
  assign low_pair_best = low_pair_upper ? term1 : term0;
  assign high_pair_best = high_pair_upper ? term3 : term2;

  // FINAL
  assign high_pair_wins = high_pair_best < low_pair_best;
  assign label = high_pair_wins ? {1'b1, high_pair_upper} : {1'b0, low_pair_upper};

endmodule
