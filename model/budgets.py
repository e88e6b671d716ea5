#!/usr/bin/env python3
import edp_model as edp

CORE_GHZ = 1.1
LINK_GHZ = 1.0
SEND_BUFFER_FLITS = 128
SEND_READY_FREE = 16
LANDING_FLITS = 64
LATENCY_LIMIT_CORE = 12


def core_ns(cycles):
    return cycles / CORE_GHZ


def link_ns(cycles):
    return cycles / LINK_GHZ


def budgets():
    rows = {}

    # link and ingress rates
    rows["link payload (Gb/s per port, each way)"] = edp.FLIT_BITS * LINK_GHZ
    rows["link word bits per cycle"] = edp.WORD_BITS
    rows["lane write rate (flits/ns)"] = CORE_GHZ
    rows["ingress, two lanes (Gb/s)"] = 2 * edp.FLIT_BITS * CORE_GHZ
    rows["ingress target, ns per row pair"] = core_ns(256)

    # one port offered rows back to back
    lane_ns = core_ns(edp.ROW_FLITS)
    link_row_ns = link_ns(edp.ROW_FLITS)
    gain = edp.ROW_FLITS - lane_ns * LINK_GHZ
    rows["row on the link (core cycles)"] = link_row_ns * CORE_GHZ
    rows["send buffer gain per row (flits)"] = gain
    rows["rows until send_ready falls"] = (SEND_BUFFER_FLITS - SEND_READY_FREE) / gain
    rows["rows until the send buffer is full"] = SEND_BUFFER_FLITS / gain

    # workload of alternating port sets
    rows["offered load per link (flits per link cycle)"] = edp.ROW_FLITS / (core_ns(512) * LINK_GHZ)

    # credit loop
    loop_ns = link_ns(LANDING_FLITS)
    loop_terms = {
        "sender credit path": link_ns(7),
        "look-ahead and launch": link_ns(6),
        "rest of the frame": link_ns(7),
        "landing write": core_ns(LATENCY_LIMIT_CORE),
        "CRC verdict": link_ns(1),
        "drain of one frame": core_ns(edp.FRAME_FLITS),
        "credit return": core_ns(LATENCY_LIMIT_CORE),
    }
    blocks_ns = sum(loop_terms.values())
    rows["credit loop (ns)"] = loop_ns
    rows["blocks at the 12-cycle limits (ns)"] = blocks_ns
    rows["PHY and channel allowance each way (ns)"] = (loop_ns - blocks_ns) / 2

    # latency plans against the 12-cycle limits
    rows["RX pins to landing write, plan (core cycles)"] = link_ns(3) * CORE_GHZ + 2.5 + 3.5
    rows["release to credit on TX pins, plan (core cycles)"] = 1 + link_ns(2.5 + 2) * CORE_GHZ

    # address and register widths
    largest_rows = edp.CHIPLETS * 2 * edp.COUNT_MAX
    rows["largest rows at one chiplet"] = largest_rows
    rows["largest frames at one chiplet"] = largest_rows * edp.ROW_FRAMES
    rows["26-bit frame address space"] = 1 << edp.ADDRESS_BITS
    rows["address margin (ratio)"] = (1 << edp.ADDRESS_BITS) / (largest_rows * edp.ROW_FRAMES)
    rows["largest EXPECTED_FRAMES"] = (edp.CHIPLETS - 1) * 2 * edp.COUNT_MAX * edp.ROW_FRAMES
    rows["largest EXPERT_TOTAL"] = edp.CHIPLETS * edp.COUNT_MAX
    return rows


def main():
    for name, value in budgets().items():
        text = f"{value:,}" if isinstance(value, int) else f"{value:,.2f}"
        print(f"{name:<52} {text:>14}")


if __name__ == "__main__":
    main()
