"""SDF edit for scripts/switch_block.sh --half-offset: clk_half moved against clk_full at the pins."""

import os

# The port wire is folded into the first NAND of each source's test mux, whose A input carries that source
# alone, so a delay added to its A to Y path moves every edge of the source inside the block.
SOURCE_STAGE = {
    "clk_half": "u_clock_switch/u_half_mux/u_functional",
    "clk_full": "u_clock_switch/u_full_mux/u_functional",
}


def edit(delays):
    text = os.environ.get("SWITCH_HALF_OFFSET_PS", "")
    try:
        offset = float(text)
    except ValueError:
        raise SystemExit(f"switch_offset_sdf: SWITCH_HALF_OFFSET_PS '{text}' is not a number of ps")
    port = "clk_half" if offset > 0 else "clk_full"
    instance = SOURCE_STAGE[port]
    if instance not in delays:
        raise SystemExit(f"switch_offset_sdf: no delays for {instance}")
    cell, escaped, paths = delays[instance]
    extra = abs(offset) / 1000.0
    changed = []
    for (source, target), values in paths.items():
        if source == "A" and target == "Y":
            before = list(values)
            values[0] = before[0] + extra
            values[1] = before[1] + extra
            changed.append(f"clk_half {offset:+.3f} ps against clk_full: {instance} ({cell}) A to Y "
                           f"{before[0]:.6f} and {before[1]:.6f} ns -> {values[0]:.6f} and {values[1]:.6f} ns")
    if len(changed) != 1:
        raise SystemExit(f"switch_offset_sdf: expected one A to Y path on {instance}, found {len(changed)}")
    return changed
