import json
import sys

# design description of the patched copy: the release's, with its RTL and testbench read from the copy
# a speed grade's copy also gets its clock period and functional constraints
source, copy = sys.argv[1], sys.argv[2]
options = dict(zip(sys.argv[3::2], sys.argv[4::2]))
if set(options) - {"--period", "--sdc"} or len(sys.argv[3:]) % 2:
    sys.exit(f"usage: design.py DESIGN COPY [--period NS] [--sdc FILE], not {' '.join(sys.argv[3:])}")
design = json.load(open(source))
if "--period" in options:
    clock = [clock for clock in design["clocks"] if clock["port"] == "clk"][0]
    clock["period_ns"] = clock["target_ns"] = float(options["--period"])
if "--sdc" in options:
    design["flow"]["sdc"] = [options["--sdc"] if path == "constraints/func.sdc" else path
                             for path in design["flow"]["sdc"]]


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]

# the invalidate's tests run after four of the release's, since a bench has twelve runs at most
also = {
    "+test=registers": "invalidate_idle,invalidate_in_flight,invalidate_pending,invalidate_both_bits",
    "+test=status": "invalidate_same_cycle",
    "+test=resets": "invalidate_core_reset,invalidate_apb_reset,invalidate_after_reset",
    "+test=edges": "invalidate_traffic",
}
design["bench"]["plusargs"] = [
    f"{args} +also={also[args]}" if args in also else args for args in design["bench"]["plusargs"]
]
json.dump(design, sys.stdout, indent=2)
print()
