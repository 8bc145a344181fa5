import os


def words(name):
    return os.environ.get(name, "").split()


def listing(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


libraries = words("SYNTH_LIB_FILES") + words("ADDITIONAL_LIBS")
pairs = words("FLOW_EQUIV_CONSTANTS")
constants = ", ".join(f"{pairs[i]}: {pairs[i + 1]}" for i in range(0, len(pairs), 2))
top = os.environ["DESIGN_NAME"]

print("input_paths:")
print("  - ['in/ref.v', 'in/ref.v.boxes']")
print("  - ['in/netlist.v', 'in/ref.v.boxes']")
print(f"verilog_design1_top: '{top}'")
print(f"verilog_design2_top: '{top}'")
print(f"liberty_files: {listing(libraries)}")
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print(f"clock: {listing(words('FLOW_EQUIV_CLOCKS'))}")
if len(words("FLOW_EQUIV_CLOCKS")) > 1:
    print("control_rule: off")
if constants:
    print(f"constants: {{{constants}}}")
print("hints: ['in/stages']")
print(f"threads: {os.environ.get('FLOW_THREADS', '4')}")
print("budget_wall_s: 3600")
print("report_json: 'report.json'")
