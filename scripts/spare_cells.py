import re

REGISTER = re.compile(r"^sg13g2_(s?df\w+|dl[lh]\w+)$")
TIED_PINS = ("CLK", "RESET_B")


# cells maps each instance to (master, {pin: net}); a spare flop must have its clock and reset on tie-low nets
def spare_flops(cells):
    tied_low = {pins["L_LO"] for master, pins in cells.values() if master == "sg13g2_tielo" and pins.get("L_LO")}
    spares = set()
    faults = []
    for name, (master, pins) in sorted(cells.items()):
        if not name.startswith("spare_") or not REGISTER.match(master):
            continue
        loose = [f"{pin} on {pins.get(pin) or 'nothing'}" for pin in TIED_PINS if pins.get(pin) not in tied_low]
        if loose:
            faults.append(f"{name} has {' and '.join(loose)} instead of a tie-low net")
        else:
            spares.add(name)
    return spares, faults
