# ==============================================================================
# __init__.py    Transaction-level reference model of msd
# ==============================================================================

from . import registers
from .scanner import Scanner
