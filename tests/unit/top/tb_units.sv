module tb_units;

  int passed [4];
  int failed [4];
  bit done [4];

  tb_align_ctrl u_align_ctrl (.passed(passed[0]), .failed(failed[0]), .done(done[0]));
  tb_out_merge u_out_merge (.passed(passed[1]), .failed(failed[1]), .done(done[1]));
  tb_cfg u_cfg (.passed(passed[2]), .failed(failed[2]), .done(done[2]));
  tb_combine u_combine (.passed(passed[3]), .failed(failed[3]), .done(done[3]));

  string names [4] = '{"align_ctrl", "out_merge", "cfg", "combine"};

  initial begin
    int total_passed;
    int total_failed;
    fork
      wait (done[0] && done[1] && done[2] && done[3]);
      #2000000;
    join_any
    total_passed = 0;
    total_failed = 0;
    for (int t = 0; t < 4; t++) begin
      if (!done[t]) begin
        $display("%s: did not finish", names[t]);
        failed[t]++;
      end
      $display("%s: %0d checks passed, %0d failed", names[t], passed[t], failed[t]);
      total_passed += passed[t];
      total_failed += failed[t];
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0) begin
      $fatal(1, "unit tests failed");
    end
    $finish;
  end

endmodule
