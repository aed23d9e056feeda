#!/usr/bin/env python3
# ------------------------------------------------------------------
# ack_skew.py  Bridge copy with a skewed acknowledge path
# ------------------------------------------------------------------
"""Usage: ack_skew.py BRIDGE.sv COPY.sv

In the copy, the APB side sees each bit of the acknowledge word and the
acknowledge toggle through its own delay. The script fails if the bridge
text it edits is not found exactly once.
"""
import sys

# Every delay stays inside one core_clk period (0.941 ns), the bound of a
# crossing path. The valid bit is the slowest.
VALID_DELAY  = 0.80
TOGGLE_DELAY = 0.30


def bit_delay(bit):
    if bit == 33:
        return VALID_DELAY
    return 0.05 + 0.05 * ((bit * 7) % 15)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as file:
        text = file.read()

    delays = ", ".join(f"{bit_delay(bit):.2f}" for bit in range(33, -1, -1))
    skew = (
        "    logic [33:0] ack_word;\n"
        "\n"
        "    // Acknowledge path skew of the bench copy\n"
        "    localparam realtime ACK_DELAY [34] = '{" + delays + "};\n"
        f"    localparam realtime ACK_TOGGLE_DELAY = {TOGGLE_DELAY:.2f};\n"
        "    wire [33:0] ack_word_apb;\n"
        "    wire        ack_toggle_apb;\n"
        "\n"
        "    for (genvar b = 0; b < 34; b++) begin : g_ack_skew\n"
        "        assign #(ACK_DELAY[33 - b]) ack_word_apb[b] = ack_word[b];\n"
        "    end\n"
        "    assign #(ACK_TOGGLE_DELAY) ack_toggle_apb = ack_toggle;\n"
    )

    edits = [
        ("module sic_apb_bridge (",
         "`timescale 1ns / 1ps\n`define SIC_ACK_SKEW\n\nmodule sic_apb_bridge ("),
        ("    logic [33:0] ack_word;\n", skew),
        ("        .async_in (ack_toggle),\n", "        .async_in (ack_toggle_apb),\n"),
        ("(ack_toggle_sync ^ ack_toggle_seen) & ack_word[33] & ~refusal;",
         "(ack_toggle_sync ^ ack_toggle_seen) & ack_word_apb[33] & ~refusal;"),
        ("apb_pslverr <= refused | (acknowledged & ack_word[0]);",
         "apb_pslverr <= refused | (acknowledged & ack_word_apb[0]);"),
        ("apb_prdata  <= (acknowledged & ~request_word[36] & ~ack_word[0]) ? ack_word[32:1] : '0;",
         "apb_prdata  <= (acknowledged & ~request_word[36] & ~ack_word_apb[0]) ? ack_word_apb[32:1] : '0;"),
    ]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"ack_skew: {source}: text found {count} times, expected once: {old.strip()}")
        text = text.replace(old, new)

    with open(target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
