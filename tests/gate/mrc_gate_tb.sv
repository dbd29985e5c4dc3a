`timescale 1ns/1ps

module mrc_gate_tb;

  // the project's bench drives the workload and checks every element and its latency
  mrc_tb bench();

  // reference registers of each partition, from a generated include
  `include "probes.svh"

  int loads [4];
  int first_load [4];
  int last_load [4];
  int apart;
  int first_apart;
  logic [REFERENCE_BITS-1:0] previous [4];

  initial begin
    apart = 0;
    first_apart = -1;
    for (int p = 0; p < 4; p++) begin
      loads[p] = 0;
      first_load[p] = -1;
      last_load[p] = -1;
    end
  end

  // Every partition loads the broadcast reference 8 edges after its align_go, so the four
  // registers change at the same edges and hold the same value after every edge.
  always @(negedge bench.clk) begin
    logic [REFERENCE_BITS-1:0] now [4];
    now[0] = reference_0;
    now[1] = reference_1;
    now[2] = reference_2;
    now[3] = reference_3;
    if (bench.rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (now[p] !== previous[p] && !$isunknown(now[p])) begin
          loads[p]++;
          if (first_load[p] < 0)
            first_load[p] = bench.cycle;
          last_load[p] = bench.cycle;
        end
        if (now[p] !== now[0]) begin
          apart++;
          if (first_apart < 0)
            first_apart = bench.cycle;
        end
      end
    end
    for (int p = 0; p < 4; p++)
      previous[p] = now[p];
  end

  final begin
    int faults;
    faults = 0;
    for (int p = 0; p < 4; p++)
      $display("GATE partition %0d: %0d reference loads, cycles %0d to %0d", p, loads[p], first_load[p],
               last_load[p]);
    if (loads[0] == 0) begin
      $display("GATE FAIL no reference was loaded");
      faults++;
    end
    for (int p = 1; p < 4; p++)
      if (loads[p] != loads[0] || first_load[p] != first_load[0] || last_load[p] != last_load[0]) begin
        $display("GATE FAIL partition %0d loads its reference registers at other cycles than partition 0", p);
        faults++;
      end
    if (apart != 0) begin
      $display("GATE FAIL the reference registers differ in %0d partition cycles, first at cycle %0d", apart,
               first_apart);
      faults++;
    end
    $display("GATE latency %0d to %0d edges over %0d REs, bound 17, nominal 13", bench.latency_min,
             bench.latency_max, bench.latency_count);
    if (bench.latency_count == 0 || bench.latency_max > 17 || bench.latency_min < 13) begin
      $display("GATE FAIL latency out of 13 to 17 edges");
      faults++;
    end
    if (bench.quiet < 300) begin
      $display("GATE FAIL the bench did not reach the end of its run");
      faults++;
    end
    if (bench.errors != 0) begin
      $display("GATE FAIL the bench found %0d errors", bench.errors);
      faults++;
    end
    if (faults == 0)
      $display("GATE PASS");
    else
      $error("GATE FAIL: %0d faults", faults);
  end

endmodule
