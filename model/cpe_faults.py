# Deliberate model faults

# Each name breaks one rule of the model on purpose. The checks are run
# against them to show that they fail when the rule is broken.
KNOWN = {
    "bank_sum_five_digits": "working bank from digits d0 to d4 only",
    "table_unit_twiddle": "angles that fold to 0 read table word 0",
    "truncate_twiddle": "twiddle product truncated instead of rounded",
    "swap_odd_octant": "odd octants fold to q = r",
    "no_frame_shift": "power not shifted right by ceil(log2 N)",
    "reference_from_zero_frame": "E_ref set by the first frame even when M0 is 0",
    "unsigned_offset": "line position taken as unsigned for the offset",
    "neighbours_in_window_only": "neighbours outside the window read as 0",
}

active = set()


def enable(names):
    for name in names:
        if name not in KNOWN:
            raise ValueError(f"unknown fault {name}")
        active.add(name)
