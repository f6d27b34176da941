module m25_miter #(
  parameter int UNUSED = 0
) (
  input  logic [24:0] noise_sum,
  input  logic [19:0] context_word,
  input  logic [35:0] cfg_noise_floor,
  output logic        same
);

  // UNITS
  // Each flop of the everted units is a Q input and a D output. The reciprocal, all-used, save
  // and carry flops are closed from D to Q, so the table, the tree, the final add and the
  // saturation form one combinational path from the sum to the noise.
  logic [3:0]  unused_count;
  logic [16:0] good_recip, mutant_recip;
  logic        good_all_used, mutant_all_used;
  logic [42:0] good_save, mutant_save;
  logic [42:0] good_carry, mutant_carry;
  logic [23:0] good_wide, mutant_wide;
  logic [17:0] good_noise, mutant_noise;

  assign unused_count = 4'(UNUSED);

  detect_good u_good (
    .unused_count     (unused_count),
    .cfg_noise_floor  (cfg_noise_floor),
    .ctx0__q          (context_word),
    .recip_q__q       (good_recip),
    .recip_q__d       (good_recip),
    .all_used_q__q    (good_all_used),
    .all_used_q__d    (good_all_used),
    .noise_sum_q__q   (noise_sum),
    .noise_save_q__q  (good_save),
    .noise_save_q__d  (good_save),
    .noise_carry_q__q (good_carry),
    .noise_carry_q__d (good_carry),
    .noise_wide       (good_wide),
    .noise_q__d       (good_noise)
  );

  detect_mutant u_mutant (
    .unused_count     (unused_count),
    .cfg_noise_floor  (cfg_noise_floor),
    .ctx0__q          (context_word),
    .recip_q__q       (mutant_recip),
    .recip_q__d       (mutant_recip),
    .all_used_q__q    (mutant_all_used),
    .all_used_q__d    (mutant_all_used),
    .noise_sum_q__q   (noise_sum),
    .noise_save_q__q  (mutant_save),
    .noise_save_q__d  (mutant_save),
    .noise_carry_q__q (mutant_carry),
    .noise_carry_q__d (mutant_carry),
    .noise_wide       (mutant_wide),
    .noise_q__d       (mutant_noise)
  );

  // KEPT BITS
  // noise_wide is bits 42 to 19 of the product, and noise_q its saturated value.
  assign same = good_wide == mutant_wide && good_noise == mutant_noise;

endmodule
