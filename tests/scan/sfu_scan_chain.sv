// Scan chain shift checker

`timescale 1ns / 1ps

// NUMBER is the chain's index at the top's ports, or -1 for the cfg_clk chain.
module sfu_scan_chain #(
  parameter int          NUMBER = 0,
  parameter logic [30:0] SEED = 31'h1
) (
  input  logic clk,
  input  int   max_length,
  input  int   margin,
  output logic scan_in,
  input  logic scan_out,
  output bit   done,
  output bit   failed
);

  // Every flip-flop starts unknown, so the first known bit at scan_out is the first bit shifted in, and the
  // chain's length is the number of shifts it took to get there.
  string       name;
  bit          history [];
  logic [30:0] lfsr = SEED;
  int          shifts = 0;
  int          length = 0;
  bit          parity;
  int          compared = 0;
  int          mismatches = 0;

  function automatic bit next_bit();
    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    return lfsr[0];
  endfunction

  initial begin
    done = 1'b0;
    failed = 1'b0;
    if (NUMBER < 0)
      name = "cfg chain";
    else
      name = $sformatf("chain %0d", NUMBER);
    wait (max_length > 0);
    history = new[2 * max_length + margin + 1];
    history[0] = next_bit();
    scan_in = history[0];

    // Sample the output in the middle of each shift cycle, then offer the next bit.
    forever begin
      @(negedge clk);
      if (length == 0) begin
        if ((^scan_out) !== 1'bx) begin
          length = shifts + 1;
          parity = scan_out ^ history[0];
          $display("scan-sim: %s first known bit after %0d shifts", name, length);
        end else if (shifts + 1 >= max_length + margin) begin
          $display("scan-sim: %s output still unknown after %0d shifts", name, shifts + 1);
          failed = 1'b1;
          done = 1'b1;
        end
      end
      if (length > 0) begin
        if (scan_out !== (history[shifts + 1 - length] ^ parity)) begin
          mismatches++;
          if (mismatches <= 5)
            $display("scan-sim: %s shift %0d: out %b, expected %b", name, shifts + 1, scan_out,
                     history[shifts + 1 - length] ^ parity);
        end
        compared++;
        if (compared == length + margin) begin
          $display("scan-sim: %s length %0d parity %0d, %0d bits compared, %0d mismatches", name, length, parity,
                   compared, mismatches);
          failed = mismatches > 0;
          done = 1'b1;
        end
      end
      if (done)
        break;
      shifts++;
      history[shifts] = next_bit();
      scan_in = history[shifts];
    end
  end

endmodule
