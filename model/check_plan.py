#!/usr/bin/env python3
import math
import os
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
failures = []


def claim(text, holds):
    print(("ok    " if holds else "FAIL  ") + text)
    if not holds:
        failures.append(text)


def pi(j):
    return (11 * j + 210 * j * j) % 15120


# signal format
user_bits = 7526
info_bits = user_bits + 32 + 2
coded_bits = 2 * info_bits
symbols = coded_bits // 4
channel_symbols = symbols + 24
channel_slots = channel_symbols * 20
period_cycles = 60000
clock_ns = 8.695

claim("information block is 7,560 bits", info_bits == 7560)
claim("outer code gives 15,120 coded bits", coded_bits == 15120)
claim("15,120 bits make 3,780 symbols", coded_bits % 4 == 0 and symbols == 3780)
claim("channel codeword is 3,804 symbols, 76,080 slots", channel_symbols == 3804 and channel_slots == 76080)
claim("1.268 slots a cycle at full rate", round(channel_slots / period_cycles, 3) == 1.268)

slot_width = period_cycles * 8192 / channel_slots
package = (root / "rtl" / "scppm_pkg.sv").read_text()
engines = int(re.search(r"localparam int ENGINES\s*=\s*(\d+)", package).group(1))
reset_one, reset_two = (int(value) for value in
                        re.search(r"SLOT_WIDTH_RESET\s*=\s*\(ENGINES == 1\)\s*\?\s*28'd(\d+)\s*:\s*28'd(\d+)", package).groups())
claim("full-rate slot is 6,460.57 tag units", round(slot_width, 2) == 6460.57)
claim("SLOT_WIDTH reset value with two engines is the full-rate slot with 8 fraction bits",
      reset_two == round(slot_width * 256))
claim("SLOT_WIDTH reset value with one engine is twice the full-rate slot", reset_one == round(2 * slot_width * 256))
claim("ENGINES is 1 or 2", engines in (1, 2))
claim("throughput is 14.4 Mb/s", round(user_bits / (period_cycles * clock_ns * 1e-3), 1) == 14.4)
claim("a frame is 236 beats with 26 zero bits in the last", math.ceil(user_bits / 32) == 236 and 236 * 32 - user_bits == 26)

# channel interleaver
branch_step = 144
claim("deinterleaver holds 4,032 symbols", sum((7 - b) * branch_step for b in range(8)) == 4032)
claim("every symbol is delayed by 8,064 positions", all(b * 8 * branch_step + (7 - b) * 8 * branch_step == 8064 for b in range(8)))
claim("3,780 mod 8 = 4, so odd codewords start on branch 4", symbols % 8 == 4)

spans = set()
for k in range(16):
    first = symbols * k
    periods = {(p + 8 * branch_step * (p % 8)) // symbols for p in range(first, first + symbols)}
    spans.add((min(periods) - k, max(periods) - k, len(periods)))
claim("every codeword's symbols arrive in exactly four consecutive periods", spans == {(0, 3, 4)})

# bit interleaver
claim("pi is a permutation of 0 to 15,119", sorted(pi(j) for j in range(15120)) == list(range(15120)))
for window in (15120, 7560, 5040):
    claim("pi(x + L) = pi(x) mod L for L = %d" % window,
          all(pi(x + window) % window == pi(x) % window for x in range(15120 - window)))
claim("pi(4n + k) = k mod 4", all(pi(j) % 4 == j % 4 for j in range(15120)))

# extrinsic banks
for engines in (1, 2, 3):
    window = 15120 // engines
    inner_ok = True
    for offset in range(0, window, 4):
        banks = set()
        for k in range(4):
            rows = {pi(w * window + offset + k) % window for w in range(engines)}
            if len(rows) != 1:
                inner_ok = False
            banks.add(rows.pop() % 4)
        if banks != {0, 1, 2, 3}:
            inner_ok = False
    claim("ENGINES = %d: an inner step reads one row for all engines, its four bits in four banks" % engines, inner_ok)

    outer_ok = all((2 * t) % 4 != (2 * t + 1) % 4 for t in range(window // 2))
    claim("ENGINES = %d: an outer step reads rows 2t and 2t+1 in two banks" % engines, outer_ok)

    rows_per_word = 64 // (8 * engines)
    words = math.ceil(window // 4 / rows_per_word)
    expected = {1: 473, 2: 473, 3: 630}[engines]
    claim("ENGINES = %d: %d words a bank, %s 512" % (engines, expected, "within" if engines < 3 else "over"),
          words == expected and (words <= 512) == (engines < 3))

spare = 512 - 473
claim("39 spare words a bank", spare == 39)
claim("30 spare words a bank are the fewest that hold 7,560 decisions",
      30 <= spare and 4 * 30 * 64 >= info_bits and 4 * 29 * 64 < info_bits)
claim("decision words 0 to 236 hold 7,560 bits", 237 * 32 >= info_bits and 236 * 32 < info_bits)

# other memories
claim("deinterleaver uses 1,008 of 1,024 words", 4032 * 16 // 64 == 1008 and 1008 <= 1024)
claim("codeword buffer uses 473 words a macro", math.ceil(symbols // 2 / 4) == 473)

# decode budget, with fill estimates
inner_fill = 120
outer_fill = 70
setup_cycles = 500
for engines, most in ((2, 7), (1, 3)):
    iteration = (symbols // engines) * 2 + inner_fill + info_bits // engines + outer_fill
    fits = max(n for n in range(1, 16) if n * iteration + setup_cycles <= period_cycles)
    claim("ENGINES = %d: %d iterations fit a period" % (engines, most), fits == most)
claim("six iterations at ENGINES = 2 take about 47,000 cycles",
      abs(6 * (1890 * 2 + inner_fill + 3780 + outer_fill) + setup_cycles - 47000) <= 500)

# floorplan
kit = os.environ.get("PDK_ROOT", "")
sram_lef = Path(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
cell_lef = Path(kit, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
claim("kit LEF files are readable", sram_lef.is_file() and cell_lef.is_file())
if sram_lef.is_file() and cell_lef.is_file():
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", sram_lef.read_text()).groups())
    site = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", cell_lef.read_text(), re.S)
    site_width, row_height = map(float, site.groups())
    claim("SRAM is 784.48 x 191.34 um", (width, height) == (784.48, 191.34))
    claim("CoreSite is 0.48 x 3.78 um", (site_width, row_height) == (0.48, 3.78))

    sram_area = 10 * width * height
    cell_area = 5400 * 63.504 + 27600 * 11.0
    core_area = (sram_area + cell_area) / 0.56
    rows = math.ceil(math.sqrt(core_area * 3 / 4) / row_height)
    core_height = rows * row_height
    sites = math.ceil(core_height * 4 / 3 / site_width)
    core_width = sites * site_width
    utilization = (sram_area + cell_area) / (core_width * core_height)
    print("      core %.2f x %.2f um, %d rows, %d sites, utilization %.3f" % (core_width, core_height, rows, sites, utilization))
    claim("outline is 4:3 within 0.1%", abs(core_width / core_height - 4 / 3) < 0.0013)
    claim("utilization is 56% within 0.5%", abs(utilization - 0.56) < 0.005)

    halo_pin = 10.0
    halo_side = 5.0
    gap = 40.0
    west_column = core_width - (halo_side + 2 * width + gap + halo_side)
    fixed_height = 5 * height + halo_side + 2 * halo_pin + 2 * halo_side + 2 * halo_pin + 2 * halo_side + halo_pin
    channels = core_height - fixed_height
    print("      west column %.2f um, channel height in all %.2f um" % (west_column, channels))
    claim("two SRAM columns leave a west column of at least 600 um", west_column >= 600)
    claim("channels J, K and L get 90, at least 500 and 60 um", channels - 90 - 60 >= 500)

    source = (root / "rtl" / "scppm_channel.sv").read_text()
    pins = {}
    for width_text, name in re.findall(r"^\s*(?:input|output)\s+logic\s*(\[\d+:0\])?\s*(\w+)", source, re.M):
        count = int(width_text[1:].split(":")[0]) + 1 if width_text else 1
        edge = "west" if name.startswith("tag_") else "east" if name.startswith("frm_") else "north"
        pins[edge] = pins.get(edge, 0) + count
    print("      pins %s" % pins)
    claim("pins: 112 north, 66 west, 51 east", pins == {"north": 112, "west": 66, "east": 51})
    claim("north pins fit the west column at one every fourth Metal4 track", pins["north"] * 4 * 0.48 <= 600)
    claim("east pins fit channel K at one every fourth Metal3 track", pins["east"] * 4 * 0.42 <= 500)
    claim("west pins fit 120 um beside channel J at one every fourth Metal3 track", pins["west"] * 4 * 0.42 <= 120)

if failures:
    print("%d claims failed" % len(failures))
    sys.exit(1)
print("all claims hold")
