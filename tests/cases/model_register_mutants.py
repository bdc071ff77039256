import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SOURCE = REPOSITORY / "model"
WORK = REPOSITORY / "build" / "model_mutants"

# Each mutant is one wrong reading of the register rules, as (old text, new text) pairs in model/vcs_model.py.
MUTANTS = {
    "revision_swapped": [("        self.revision = revision\n",
                          "        revision = 1 - revision\n        self.revision = revision\n")],
    "irq_unregistered": [("        self.irq = bool(self.irq_status & self.irq_enable)\n\n", "\n")],
    "clear_wins": [("((self.irq_status & ~cleared) | events)", "((self.irq_status | events) & ~cleared)")],
    "count_clear_wins": [("        self.drop_count = min(count + (1 if discard else 0), COUNT_MAX)\n",
                          "        self.drop_count = 0 if address == DROP_COUNT_ADDRESS else "
                          "min(count + (1 if discard else 0), COUNT_MAX)\n")],
    "w1c_clears_all": [("cleared = wdata if address", "cleared = WORD_MASK if address")],
    "revision_writable": [("        if address == IRQ_ENABLE_ADDRESS:\n",
                           "        if address == REVISION_ADDRESS:\n            self.revision = 0\n"
                           "        if address == IRQ_ENABLE_ADDRESS:\n")],
    "unlisted_holds_writes": [("        return values.get(address, 0)\n",
                               "        return values.get(address, getattr(self, 'held', 0))\n"),
                              ("        if address == IRQ_ENABLE_ADDRESS:\n",
                               "        if address is not None and address > REVISION_ADDRESS - self.revision:\n"
                               "            self.held = wdata\n        if address == IRQ_ENABLE_ADDRESS:\n")],
    "enable_reset_7": [("        self.irq_enable = DOUBLE_ERROR | HALT\n",
                        "        self.irq_enable = DOUBLE_ERROR | HALT | DROP\n")],
    "no_drop_when_saturated": [("(DROP if discard else 0)", "(DROP if discard and self.drop_count < COUNT_MAX else 0)")],
    "soft_reset_clears": [("        if address == IRQ_ENABLE_ADDRESS:\n",
                           "        if address == CTRL_ADDRESS and wdata & 1:\n            self.reset()\n"
                           "        if address == IRQ_ENABLE_ADDRESS:\n")],
    "no_checks": [("    def check(self, address):\n", "    def check(self, address):\n        return\n")],
    "revision_1_loses_halt": [("DOUBLE_ERROR | HALT | (DROP if revision else 0)",
                               "(DOUBLE_ERROR | DROP) if revision else (DOUBLE_ERROR | HALT)")],
    "enable_ignored": [("            self.irq_enable = wdata & self.irq_bits\n", "            pass\n")],
}


def failures(name, edits):
    folder = WORK / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(SOURCE, folder, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
    path = folder / "vcs_model.py"
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{name}: the text to change is not found exactly once")
        text = text.replace(old, new)
    path.write_text(text)

    # The figures test reads the repository's own case file, which the copy does not have.
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "--tb=no", "-rf",
                             "-k", "not scenario_figures", str(folder)], capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    if not lines or not re.search(r"\d+ (passed|failed)", lines[-1]):
        sys.exit(f"{name}: pytest gave no summary\n{result.stdout}{result.stderr}")
    print(f"{name}: {lines[-1]}")
    return set(re.findall(r"FAILED \S+::(\w+)", result.stdout))


# REGISTER TESTS
tests_text = (SOURCE / "test_vcs_model.py").read_text()
section = tests_text.split("# REGISTERS\n", 1)[1].split("# GENERATED FIGURES\n", 1)[0]
register_tests = set(re.findall(r"^def (test_\w+)", section, re.MULTILINE))
if not register_tests:
    sys.exit("no register tests found")

# CONTROL AND MUTANTS
if failures("control", []):
    sys.exit("the unchanged model fails")
caught = {}
for name, edits in MUTANTS.items():
    found = failures(name, edits)
    if not found:
        sys.exit(f"{name}: no test fails")
    for test in found & register_tests:
        caught.setdefault(test, []).append(name)

print()
for test in sorted(register_tests):
    print(f"{test}: {', '.join(caught.get(test, ['NOT FAILED']))}")
missed = register_tests - set(caught)
if missed:
    sys.exit(f"{len(missed)} register tests never failed")
print(f"all {len(register_tests)} register tests failed on at least one mutant")
