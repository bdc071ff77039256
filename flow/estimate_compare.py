"""Global-route estimate against extraction, from the tables of flow/estimate_report.tcl.

Usage: estimate_compare.py TABLE_DIR > report.rst
TABLE_DIR holds MODE_global_route.tsv and MODE_extracted.tsv for func, shift and capture, and for func the nets'
wire lengths beside them (.lengths). Differences are extracted minus estimated: a negative slack difference means
that the estimate was optimistic.
"""

import math
import os
import statistics
import sys

MODES = ("func", "shift", "capture")
CHECKS = {"func": (("setup", "slow"), ("hold", "slow"), ("hold", "fast")),
          "shift": (("hold", "slow"), ("hold", "fast")),
          "capture": (("hold", "slow"), ("hold", "fast"))}
WORST = 20
ALLOWANCE = 0.05    # ns; added to the measured optimism to make a timing margin
STEP = 0.05         # ns and percent of limit/100; margins are rounded up to it
BAND = 0.1          # ns; endpoints this far above a margin count as ones that a repair leaves at it
CRITICAL = 1.0      # ns; endpoints within this slack on either source make the wider population
BIG_NET = 0.020     # pF; nets at least this loaded on the extraction make the design-rule population
SLOW_PIN = 0.2      # ns; the same for slew


class Stop(Exception):
    pass


def name(text):
    return text.replace("\\", "")


def read_table(path, with_nets):
    if not os.path.exists(path):
        raise Stop(f"{path} not found")
    table = {"slack": {}, "latency": {}, "net": {}, "cell": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "source":
                    table["source"] = fields[1:]
                elif kind == "slack" and len(fields) == 6:
                    key = (fields[1], fields[2], name(fields[3]))
                    slack = float(fields[5])
                    if key not in table["slack"] or slack < table["slack"][key][0]:
                        table["slack"][key] = (slack, name(fields[4]))
                elif kind == "latency" and len(fields) == 5:
                    table["latency"][(fields[1], fields[2], name(fields[3]))] = float(fields[4])
                elif kind == "net" and len(fields) == 12:
                    table["net"][name(fields[1])] = {
                        "type": fields[2], "bank": fields[3] == "1", "column": fields[4] == "1",
                        "cell_pins": int(fields[5]), "pins": int(fields[6]), "cap": float(fields[7]),
                        "wire_cap": float(fields[8]), "slew": float(fields[9]), "setup": float(fields[10]),
                        "hold": float(fields[11])}
                elif kind == "cell" and len(fields) == 3:
                    table["cell"][fields[1]] = fields[2]
                else:
                    raise ValueError
            except ValueError:
                raise Stop(f"{path}:{number}: unparsed line")
    if "source" not in table:
        raise Stop(f"{path}: no source line")
    for kind in ("slack", "latency") + (("net", "cell") if with_nets else ()):
        if not table[kind]:
            raise Stop(f"{path}: no {kind} lines")
    if with_nets:
        lengths_path = path + ".lengths"
        if not os.path.exists(lengths_path):
            raise Stop(f"{lengths_path} not found")
        lengths = {}
        with open(lengths_path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if number == 1 and fields[:2] == ["tool", "net"]:
                    continue
                if len(fields) != 4 or fields[0] not in ("grt:", "drt:"):
                    raise Stop(f"{lengths_path}:{number}: unparsed line")
                lengths[name(fields[1])] = float(fields[2])
        if not lengths:
            raise Stop(f"{lengths_path}: no nets")
        table["length"] = lengths
    return table


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def table_rst(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def short(pin):
    return pin.replace("u_core.u_queue_manager.", "qm.").replace("u_core.", "")


def compare_slacks(mode, estimate, extracted, out, summary):
    for check, scene in CHECKS[mode]:
        estimated = {key[2]: value for key, value in estimate["slack"].items() if key[:2] == (check, scene)}
        measured = {key[2]: value for key, value in extracted["slack"].items() if key[:2] == (check, scene)}
        if not estimated or not measured:
            raise Stop(f"{mode}: no {check} slacks at {scene}")
        missing = [pin for pin in estimated if pin not in measured]
        worst = sorted(estimated, key=lambda pin: estimated[pin][0])[:WORST]
        for pin in worst:
            if pin not in measured:
                raise Stop(f"{mode} {check} {scene}: {pin} has no extracted slack")
        rows = []
        differences = []
        for pin in worst:
            difference = measured[pin][0] - estimated[pin][0]
            differences.append(difference)
            rows.append((short(pin), f"{estimated[pin][0]:.3f}", f"{measured[pin][0]:.3f}", f"{difference:+.3f}"))
        out.append(f"{mode}, {check} at {scene}: {WORST} worst endpoints on the estimate\n")
        out.append(table_rst(("endpoint", "estimate", "extracted", "difference"), rows) + "\n")

        # The extraction's own worst endpoints, and every endpoint within CRITICAL on either source.
        worst_measured = sorted(measured, key=lambda pin: measured[pin][0])[:WORST]
        missed = [measured[pin][0] - estimated[pin][0] for pin in worst_measured if pin in estimated]
        rows = []
        for pin in worst_measured:
            before = estimated[pin][0] if pin in estimated else None
            rows.append((short(pin), short(measured[pin][1]), "-" if before is None else f"{before:.3f}",
                         f"{measured[pin][0]:.3f}", "-" if before is None else f"{measured[pin][0] - before:+.3f}"))
        out.append(f"{mode}, {check} at {scene}: {WORST} worst endpoints on the extraction\n")
        out.append(table_rst(("endpoint", "startpoint", "estimate", "extracted", "difference"), rows) + "\n")
        population = [measured[pin][0] - estimated[pin][0] for pin in measured
                      if pin in estimated and min(measured[pin][0], estimated[pin][0]) < CRITICAL]
        # The margin: the smallest M for which every endpoint below M + BAND on the estimate (those that a repair
        # leaves at or near M) loses at most M - ALLOWANCE on the extraction, and no endpoint at or above M fails
        # on the extraction.
        pairs = [(estimated[pin][0], measured[pin][0] - estimated[pin][0]) for pin in measured if pin in estimated]
        margin = 0.0
        while True:
            optimism = max([0.0] + [-difference for slack, difference in pairs if slack < margin + BAND])
            failing = [slack for slack, difference in pairs if slack >= margin and slack + difference < 0]
            if margin >= optimism + ALLOWANCE - 1e-9 and not failing:
                break
            margin = round(margin + STEP / 5, 4)
        margin = math.ceil(round(margin / STEP, 6)) * STEP
        summary.append({
            "mode": mode, "check": check, "scene": scene,
            "worst_estimate": estimated[worst[0]][0], "worst_extracted": measured[worst_measured[0]][0],
            "mean": statistics.mean(differences), "worst": min(differences),
            "optimistic": sum(1 for value in differences if value < 0),
            "missed_worst": min(missed), "population": len(population),
            "population_mean": statistics.mean(population), "population_low": percentile(population, 0.01),
            "population_worst": min(population), "missing": len(missing), "margin": margin,
            "margin_optimism": max([0.0] + [-difference for slack, difference in pairs if slack < margin + BAND])})


def compare_clocks(mode, estimate, extracted, out):
    rows = []
    for scene in ("slow", "fast"):
        clocks = sorted({key[1] for key in estimate["latency"] if key[0] == scene})
        for clock in clocks:
            estimated = {key[2]: value for key, value in estimate["latency"].items() if key[:2] == (scene, clock)}
            measured = {key[2]: value for key, value in extracted["latency"].items() if key[:2] == (scene, clock)}
            common = [sink for sink in estimated if sink in measured]
            if not common:
                raise Stop(f"{mode}: no common sink of {clock} at {scene}")
            shifts = [measured[sink] - estimated[sink] for sink in common]
            figures = []
            for latencies in (estimated, measured):
                values = [latencies[sink] for sink in common]
                figures += [max(values), max(values) - min(values)]
            rows.append((clock, scene, len(common), f"{figures[0]:.3f}", f"{figures[2]:.3f}", f"{figures[1]:.3f}",
                         f"{figures[3]:.3f}", f"{statistics.mean(shifts):+.3f}", f"{min(shifts):+.3f}",
                         f"{max(shifts):+.3f}"))
    out.append(f"{mode}, clock arrival at the sinks (insertion is the latest sink)\n")
    out.append(table_rst(("clock", "corner", "sinks", "insertion est.", "insertion extr.", "skew est.", "skew extr.",
                          "sink mean", "sink min", "sink max"), rows) + "\n")


def compare_netlists(estimate, extracted, out):
    estimated_cells = estimate["cell"]
    measured_cells = extracted["cell"]
    added = {cell: master for cell, master in measured_cells.items() if cell not in estimated_cells}
    removed = [cell for cell in estimated_cells if cell not in measured_cells]
    changed = [cell for cell in estimated_cells
               if cell in measured_cells and estimated_cells[cell] != measured_cells[cell]]
    other_added = sorted(cell for cell, master in added.items() if master != "sg13g2_antennanp")
    net_changes = [net for net, figures in estimate["net"].items()
                   if net in extracted["net"] and extracted["net"][net]["cell_pins"] != figures["cell_pins"]]
    new_nets = [net for net in extracted["net"] if net not in estimate["net"]]
    gone_nets = [net for net in estimate["net"] if net not in extracted["net"]]
    with_diodes = sum(1 for net, figures in extracted["net"].items() if figures["pins"] != figures["cell_pins"])
    out.append(f"netlists: {len(added)} cells added ({len(added) - len(other_added)} antenna diodes), "
               f"{len(removed)} removed, {len(changed)} changed master; {len(net_changes)} nets with other cell pins, "
               f"{len(new_nets)} new nets, {len(gone_nets)} gone; {with_diodes} nets carry diodes after routing\n")
    if other_added or removed or changed or net_changes or new_nets or gone_nets:
        out.append("netlists differ by more than antenna diodes: "
                   + ", ".join((other_added + removed + changed + net_changes + new_nets + gone_nets)[:20]) + "\n")
        return False
    return True


def ratio_figures(pairs):
    ratios = [measured / estimated for estimated, measured in pairs if estimated > 0]
    if not ratios:
        return ("-",) * 5
    return (len(ratios), f"{statistics.median(ratios):.2f}", f"{percentile(ratios, 0.9):.2f}",
            f"{percentile(ratios, 0.99):.2f}", f"{max(ratios):.2f}")


def compare_nets(estimate, extracted, out, net_summary):
    classes = {
        "bank SRAM nets": lambda figures: figures["bank"],
        "column nets": lambda figures: figures["column"],
        "all signal nets": lambda figures: figures["type"] == "SIGNAL",
    }
    rows = []
    for label, member in classes.items():
        nets = [net for net, figures in estimate["net"].items() if member(figures) and net in extracted["net"]]
        if not nets:
            raise Stop(f"no {label}")
        caps = [(estimate["net"][net]["cap"], extracted["net"][net]["cap"]) for net in nets]
        lengths = [(estimate["length"].get(net, 0.0), extracted["length"].get(net, 0.0)) for net in nets
                   if net in estimate["length"] and net in extracted["length"]]
        big = [(estimate["net"][net]["cap"], extracted["net"][net]["cap"]) for net in nets
               if extracted["net"][net]["cap"] >= BIG_NET]
        slews = [(estimate["net"][net]["slew"], extracted["net"][net]["slew"]) for net in nets
                 if extracted["net"][net]["slew"] >= SLOW_PIN]
        quantities = (("load", caps), ("wire length", lengths), (f"load, {BIG_NET * 1000:.0f} fF and over", big),
                      (f"slew, {SLOW_PIN} ns and over", slews))
        for quantity, pairs in quantities:
            figures = ratio_figures(pairs)
            rows.append((label, quantity) + tuple(figures))
            net_summary[(label, quantity)] = figures
    out.append("nets: extracted over estimated\n")
    out.append(table_rst(("nets", "quantity", "count", "median", "90th percentile", "99th percentile", "worst"),
                         rows) + "\n")

    column = [net for net, figures in estimate["net"].items()
              if (figures["column"] or figures["bank"]) and net in extracted["net"] and figures["setup"] < 1e8]
    column.sort(key=lambda net: estimate["net"][net]["setup"])
    rows = []
    for net in column[:10]:
        before = estimate["net"][net]
        after = extracted["net"][net]
        kind = "column" if before["column"] else "bank"
        rows.append((short(net), kind, f"{before['cap'] * 1000:.1f}", f"{after['cap'] * 1000:.1f}",
                     f"{estimate['length'].get(net, 0):.0f}", f"{extracted['length'].get(net, 0):.0f}",
                     f"{before['setup']:.3f}", f"{after['setup']:.3f}"))
    out.append("column and bank SRAM nets on the worst setup paths (driver pin slack, slow)\n")
    out.append(table_rst(("net", "class", "load est. fF", "load extr. fF", "length est. um", "length extr. um",
                          "setup est.", "setup extr."), rows) + "\n")


def main():
    if len(sys.argv) != 2:
        raise Stop("usage: estimate_compare.py TABLE_DIR")
    directory = sys.argv[1]
    out = ["Generated by flow/estimate_compare.py from the tables of flow/estimate_report.tcl.\n"]
    summary = []
    net_summary = {}
    same_netlist = None
    for mode in MODES:
        with_nets = mode == "func"
        estimate = read_table(os.path.join(directory, f"{mode}_global_route.tsv"), with_nets)
        extracted = read_table(os.path.join(directory, f"{mode}_extracted.tsv"), with_nets)
        if estimate["source"][0] != "global_route" or extracted["source"][0] != "extracted":
            raise Stop(f"{mode}: tables of the wrong source")
        out.append(f"{mode}: estimate on {estimate['source'][1]}, extraction on {extracted['source'][1]}\n")
        if with_nets:
            same_netlist = compare_netlists(estimate, extracted, out)
        compare_slacks(mode, estimate, extracted, out, summary)
        compare_clocks(mode, estimate, extracted, out)
        if with_nets:
            compare_nets(estimate, extracted, out, net_summary)

    rows = []
    for item in summary:
        rows.append((item["mode"], item["check"], item["scene"], f"{item['worst_estimate']:.3f}",
                     f"{item['worst_extracted']:.3f}", f"{item['mean']:+.3f}", f"{item['worst']:+.3f}",
                     f"{item['optimistic']}/{WORST}", f"{item['missed_worst']:+.3f}", item["population"],
                     f"{item['population_mean']:+.3f}", f"{item['population_low']:+.3f}",
                     f"{item['population_worst']:+.3f}"))
    out.append(f"summary: differences on the {WORST} worst endpoints of the estimate, on the {WORST} worst of the "
               f"extraction, and on every endpoint within {CRITICAL} ns on either\n")
    out.append(table_rst(("mode", "check", "corner", "worst est.", "worst extr.", "mean", "worst", "optimistic",
                          "extr. worst 20", "endpoints", "mean", "1st percentile", "worst"), rows) + "\n")
    rows = [(item["mode"], item["check"], item["scene"], f"{item['margin_optimism']:.3f}", f"{item['margin']:.2f}")
            for item in summary]
    out.append(f"timing margins at global route: worst optimism on the endpoints below the margin plus {BAND} ns, and "
               f"the margin ({ALLOWANCE} ns over it, in steps of {STEP} ns, no endpoint above it failing on the "
               f"extraction)\n")
    out.append(table_rst(("mode", "check", "corner", "optimism", "margin"), rows) + "\n")
    rows = []
    for quantity in (f"load, {BIG_NET * 1000:.0f} fF and over", f"slew, {SLOW_PIN} ns and over"):
        worst = float(net_summary[("all signal nets", quantity)][-1])
        percent = math.ceil(round((1 - 1 / worst) * 100 / (STEP * 100), 6)) * STEP * 100
        rows.append((quantity, f"{worst:.2f}", f"{(1 - 1 / worst) * 100:.1f}", f"{percent:.0f}"))
    out.append("design rule margins at global route: the worst ratio over all signal nets, the margin that it needs "
               "(percent of the limit), rounded up\n")
    out.append(table_rst(("quantity", "worst ratio", "needed %", "margin %"), rows) + "\n")
    print("\n".join(out))
    missing = sum(item["missing"] for item in summary)
    if missing:
        print(f"note: {missing} endpoints of the estimate have no extracted slack")
    if not same_netlist:
        raise Stop("the two netlists differ by more than antenna diodes")


if __name__ == "__main__":
    try:
        main()
    except Stop as problem:
        print(f"ESTIMATE COMPARE FAIL: {problem}", file=sys.stderr)
        sys.exit(1)
