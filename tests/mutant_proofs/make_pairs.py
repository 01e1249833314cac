#!/usr/bin/env python3
"""Mutant pair models for the equivalence proofs"""

import sys
from pathlib import Path

LANE_PAIR = """  logic signed [32:0] mutant_product_re;

  always_ff @(posedge clk) begin
    mutant_product_re <= partial_re[0] + partial_re[1]{fault};
  end

  logic signed [3:0][39:0] mutant_acc_re;
  logic signed [39:0]      mutant_base_re;

  always_comb begin
    mutant_base_re = '0;
    for (int k = 0; k < 4; k++) begin
      mutant_base_re = mutant_base_re | (mutant_acc_re[k] & {{40{{product_read[k]}}}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_acc_re <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (product_write[k]) begin
          mutant_acc_re[k] <= mutant_base_re + 40'(mutant_product_re);
        end
      end
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
    assert (mutant_acc_re == acc_re);
    if (product_write != 4'd0) assert (mutant_product_re == product_re);
  end

"""

SEQUENCER_PAIR = """  logic [7:0] mutant_slot_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_slot_tag <= '0;
    end else if (state == S_CHECK && frame_full && !frame_consume && !estimate_older) begin
      if (estimate_newer) begin
        mutant_slot_tag[5] <= 1'b0;
      end else begin
        mutant_slot_tag <= frame_tag{fault};
      end
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
    if (state != S_IDLE && state != S_CHECK && state != S_RELEASE) assert (mutant_slot_tag == slot_tag);
    if (output_start) assert (state == S_HEADER || state == S_OUTPUT);
  end

"""


def pair(source, module, name, anchor, block):
    text = Path(source).read_text()
    if f"module {module} (" not in text or anchor not in text:
        sys.exit(f"make_pairs: {source} no longer has the expected text, update the pair model")
    text = text.replace(f"module {module} (", f"module {name} (", 1)
    return text.replace(anchor, block + anchor, 1)


def main():
    out = Path(sys.argv[1])
    fault = sys.argv[2] if len(sys.argv) > 2 else ""
    out.mkdir(parents=True, exist_ok=True)

    # Lane with product_re and an unreset twin, each with its own accumulators
    lane_fault = " + 33'sd1" if fault == "wrong_product" else ""
    (out / "lane_pair.sv").write_text(pair("rtl/jd_mac_lane.sv", "jd_mac_lane", "lane_pair", "  // Accumulate\n",
                                           LANE_PAIR.format(fault=lane_fault)))

    # Sequencer with slot_tag and its twin that loses bit 5 on a skip
    tag_fault = " & 8'hDF" if fault == "wrong_tag" else ""
    (out / "sequencer_pair.sv").write_text(pair("rtl/jd_sequencer.sv", "jd_sequencer", "sequencer_pair",
                                                "  assign x_base =", SEQUENCER_PAIR.format(fault=tag_fault)))
    print(f"make_pairs: wrote lane_pair.sv and sequencer_pair.sv in {out}{' with fault ' + fault if fault else ''}")


if __name__ == "__main__":
    main()
