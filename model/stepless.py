import importlib.util
from pathlib import Path

# A second copy of the arithmetic and of the unit in which the one-ulp step
# is removed. The self-test runs its containment check on it to show that the
# check can fail, and the directed-case search uses it to confirm that a case
# depends on the step.


def _load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


_folder = Path(__file__).resolve().parent

fp32 = _load("model_stepless_fp32", _folder / "fp32.py")
fp32.next_down = lambda bits: bits
fp32.next_up = lambda bits: bits

itu = _load("model_stepless_itu", _folder / "itu.py")
itu.fp32 = fp32

evaluate = itu.evaluate
