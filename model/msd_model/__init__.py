# ==============================================================================
# __init__.py    Transaction-level reference model of msd
# ==============================================================================

from .scanner import Scanner
from .registers import *
