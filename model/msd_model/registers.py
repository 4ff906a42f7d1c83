# ==============================================================================
# registers.py    Register map, sticky bits and reset values
# ==============================================================================

# ------------------------------------------------------------------------------
# Addresses
# ------------------------------------------------------------------------------
CAPABILITY        = 0x0000
CONTROL           = 0x0001
STATUS            = 0x0002
STICKY            = 0x0003
SEED              = 0x0004
DETECT            = 0x0005
PAD_ALONG         = 0x0006
PAD_CROSS         = 0x0007
SEV_ERR           = 0x0008
SEV_SIZE          = 0x0009
TRACK             = 0x0010
BANK0_TRACK       = 0x0011
BANK1_TRACK       = 0x0012
LANE_SAMPLES      = 0x0020
ACCEPTED_SAMPLES  = 0x0028
LOST_WORDS        = 0x0029
DISCARDED_BLOCKS  = 0x002A
DROPPED_SPANS     = 0x002B
DROPPED_REGIONS   = 0x002C
TRUNCATED_REGIONS = 0x002D
BUCKET_DROPS      = 0x002E
CLASS_1           = 0x0030
CLASS_2           = 0x0031
CLASS_3           = 0x0032
CLASS_4           = 0x0033
CLASS_8           = 0x0034
HIST_WINDOW       = 0x1000

COUNTERS = (LOST_WORDS, DISCARDED_BLOCKS, DROPPED_SPANS, DROPPED_REGIONS,
            TRUNCATED_REGIONS, BUCKET_DROPS, CLASS_1, CLASS_2, CLASS_3,
            CLASS_4, CLASS_8)
CLASS_COUNTERS = (CLASS_1, CLASS_2, CLASS_3, CLASS_4, CLASS_8)
COUNTER_LIMIT = 0xFFFFFFFF

# ------------------------------------------------------------------------------
# CONTROL bits
# ------------------------------------------------------------------------------
START_BIT         = 0
END_SCAN_BIT      = 1
FLUSH_BIT         = 2
RELEASE_BANK0_BIT = 4
RELEASE_BANK1_BIT = 5

# ------------------------------------------------------------------------------
# STICKY bits
# ------------------------------------------------------------------------------
STORE_OVERFLOW      = 0
SPAN_QUEUE_FULL     = 1
BANK_OVERRUN        = 2
REGION_TABLE_FULL   = 3
BUCKET_FULL         = 4
FLUSH_REFUSED       = 5
START_REFUSED       = 6
WEDGE_SHORT         = 7
HIST_SATURATED      = 8
DISPATCH_QUEUE_FULL = 9
STICKY_MASK         = 0x3FF

# ------------------------------------------------------------------------------
# Scan states
# ------------------------------------------------------------------------------
IDLE     = 0
SCANNING = 1
ENDING   = 2
DONE     = 3
FLUSHING = 4

# ------------------------------------------------------------------------------
# Configuration registers: reset value and mask
# ------------------------------------------------------------------------------
CONFIG = {
    SEED:      (0x0001,   0x00007FFF),
    DETECT:    (0x0408,   0x00000F7F),
    PAD_ALONG: (64,       0x03FFFFFF),
    PAD_CROSS: (128,      0x03FFFFFF),
    SEV_ERR:   (0x802008, 0x00FFFFFF),
    SEV_SIZE:  (0x200802, 0x00FFFFFF),
}

CAPABILITY_ID = 0x4D53


def unpack_detect(value):
    """NF_THRESHOLD and GAP from DETECT."""
    return value & 0x7F, value >> 8 & 0xF


def unpack_thresholds(value):
    return value & 0xFF, value >> 8 & 0xFF, value >> 16 & 0xFF
