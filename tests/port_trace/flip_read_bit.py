#!/usr/bin/env python3
import argparse
import gzip
import sys
from pathlib import Path

from compare_ports import Fault, read_beats, recorded_ports

parser = argparse.ArgumentParser(description="Copy a recording with one bit of s_axi_rdata flipped on one read beat, "
                                             "as a bad input of the port comparison.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--bit", type=int, required=True)
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--address", type=lambda text: int(text, 0), help="the first beat answering this address")
choice.add_argument("--other-than", type=lambda text: int(text, 0), help="the first beat answering another address")
arguments = parser.parse_args()

try:
    ports = recorded_ports(Path(arguments.source))
    beats = read_beats(arguments.source)
except Fault as error:
    sys.exit(str(error))
times = [time for time, address in sorted(beats.items())
         if address == arguments.address or (arguments.other_than is not None and address != arguments.other_than)]
if not times:
    sys.exit(f"no read beat in {arguments.source} answers the address asked for")
time = times[0]

names = [name for name, _ in ports]
field = names.index("s_axi_rdata") + 2
position = dict(ports)["s_axi_rdata"] - 1 - arguments.bit
flipped = False
with gzip.open(arguments.source, "rt") as source, gzip.open(arguments.target, "wt", compresslevel=1) as target:
    for line in source:
        fields = line.split()
        if not flipped and fields[:2] == ["axi", str(time)]:
            value = fields[field]
            fields[field] = value[:position] + ("1" if value[position] == "0" else "0") + value[position + 1:]
            line = " ".join(fields) + "\n"
            flipped = True
        target.write(line)
if not flipped:
    sys.exit(f"no axi edge at {time} ps in {arguments.source}")
print(f"s_axi_rdata[{arguments.bit}] flipped on the read beat at {time} ps, answering 0x{beats[time]:03x}")
