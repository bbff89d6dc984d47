import re

REGISTER = re.compile(r"^sg13g2_(s?df\w+|dl[lh]\w+)$")
CLASS_PINS = ("CLK", "RESET_B")
CONSTANT = re.compile(r"\d*'[bh][01]", re.I)


# cells maps each instance to (master, {pin: net}); returns the spares, the used spares and the refused ones by reason
# a spare-named flop is a spare with clock and reset on tie-low nets, and a used spare with both live
# a flop with a single pin live is refused, because a metal change that uses a spare wires both
def spare_flops(cells):
    tie_low = {pins["L_LO"] for _, pins in cells.values() if pins.get("L_LO")}
    tie_nets = tie_low | {pins["L_HI"] for _, pins in cells.values() if pins.get("L_HI")}
    spares = set()
    used = set()
    refused = {}
    for name, (master, pins) in sorted(cells.items()):
        if not name.startswith("spare_") or not REGISTER.match(master):
            continue
        nets = {pin: pins.get(pin) for pin in CLASS_PINS}
        missing = [pin for pin in CLASS_PINS if not nets[pin]]
        if missing:
            refused[name] = f"{name} has no {' and no '.join(missing)} connection"
            continue
        live = [pin for pin in CLASS_PINS if nets[pin] not in tie_nets and not CONSTANT.fullmatch(nets[pin])]
        tied = [pin for pin in CLASS_PINS if pin not in live]
        if all(nets[pin] in tie_low for pin in CLASS_PINS):
            spares.add(name)
        elif not tied:
            used.add(name)
        elif live:
            refused[name] = (f"{name} has {' and '.join(f'{pin} live on {nets[pin]}' for pin in live)}"
                             f" but {' and '.join(f'{pin} tied on {nets[pin]}' for pin in tied)}")
        else:
            high = [f"{pin} on {nets[pin]}" for pin in CLASS_PINS if nets[pin] not in tie_low]
            refused[name] = f"{name} has {' and '.join(high)} instead of a tie-low net"
    return spares, used, refused
