#!/usr/bin/env python3
# Wire resistance and capacitance fitted to an extraction

import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MIN_FIT_UM = 5.0
MIN_AGGREGATE_UM = 20.0


def fail(text):
    print(f"rc_fit: FAIL {text}")
    sys.exit(1)


def setup_value(text, key):
    match = re.search(r"^set block\(" + re.escape(key) + r"\) \{([^}]*)\}", text, re.M)
    if not match:
        fail(f"no block({key}) in the setup file")
    return match.group(1).split()


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if re.match(r"\*\d+ ", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, capacitance = line.split()[:3]
                net = names.get(key, key.replace("\\", ""))
                nets[net] = [float(capacitance) * 1e3, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3])
    return nets


def main():
    if len(sys.argv) != 4:
        fail("usage: rc_fit.py NETS SPEF SETUP")
    nets_path, spef_path, setup_path = sys.argv[1:]
    setup = open(setup_path).read()
    cut_ohms = {}
    vias = setup_value(setup, "via_resistance")
    for name, value in zip(vias[0::2], vias[1::2]):
        cut_ohms[name] = float(value) * 1e3
    signal_c = float(setup_value(setup, "signal_rc")[1])
    clock_c = float(setup_value(setup, "clock_rc")[1])

    # read both sides
    print(f"rc_fit: reading {spef_path}")
    extracted = read_spef(spef_path)
    if not extracted:
        fail(f"{spef_path} has no nets")
    rows = []
    unmatched = 0
    with open(nets_path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            name, clock, estimated = fields[0].replace("\\", ""), int(fields[1]), float(fields[2])
            lengths = {}
            via_ohms = 0.0
            for field in fields[3:]:
                key, value = field.split(":")
                if key.startswith("via"):
                    cut = "V" + key[4:]
                    if cut not in cut_ohms:
                        fail(f"no resistance for cut {cut} in the setup file")
                    via_ohms += int(value) * cut_ohms[cut]
                else:
                    lengths[key] = float(value)
            if name not in extracted:
                unmatched += 1
                continue
            rows.append((clock, estimated, lengths, via_ohms) + tuple(extracted[name]))
    total = len(rows) + unmatched
    print(f"rc_fit: {len(rows)} of {total} routed nets found in the extraction")
    if len(rows) < 0.9 * total:
        fail(f"only {len(rows)} of {total} nets matched")

    for clock, kind, estimate_c in ((0, "signal", signal_c), (1, "clock", clock_c)):
        # least squares per layer, cut resistance taken out first
        chosen = [row for row in rows if row[0] == clock and sum(row[2].values()) > MIN_FIT_UM]
        if len(chosen) < 50:
            fail(f"only {len(chosen)} {kind} nets to fit")
        matrix = numpy.array([[row[2].get(layer, 0.0) for layer in LAYERS] for row in chosen])
        used = matrix.sum(axis=0) > 0
        wire_ohms = numpy.array([row[5] - row[3] for row in chosen])
        wire_ff = numpy.array([row[4] for row in chosen])
        ohms_per_um = numpy.linalg.lstsq(matrix[:, used], wire_ohms, rcond=None)[0]
        ff_per_um = numpy.linalg.lstsq(matrix[:, used], wire_ff, rcond=None)[0]
        via_share = sum(row[3] for row in chosen) / sum(row[5] for row in chosen)
        print(f"rc_fit: {kind}, per layer over {len(chosen)} nets longer than {MIN_FIT_UM:.0f} um, cuts {100 * via_share:.0f}% of the resistance")
        print(f"rc_fit:   {'layer':6} {'ohm/um':>8} {'fF/um':>8} {'routed um':>10}")
        for layer, ohms, farads, length in zip([l for l, u in zip(LAYERS, used) if u], ohms_per_um, ff_per_um, matrix[:, used].sum(axis=0)):
            print(f"rc_fit:   {layer:6} {ohms:8.2f} {farads:8.4f} {length:10.0f}")

        # per um of the placement estimate's length
        chosen = [row for row in rows if row[0] == clock and sum(row[2].values()) > MIN_AGGREGATE_UM and row[1] > 0]
        estimated_um = sum(row[1] / estimate_c for row in chosen)
        routed_um = sum(sum(row[2].values()) for row in chosen)
        ohms = sum(row[5] for row in chosen)
        farads = sum(row[4] for row in chosen)
        print(f"rc_fit: {kind}, {len(chosen)} nets longer than {MIN_AGGREGATE_UM:.0f} um: {routed_um / estimated_um:.3f} um routed per um estimated, "
              f"{ohms / estimated_um:.1f} ohm and {farads / estimated_um:.4f} fF per um estimated")


main()
