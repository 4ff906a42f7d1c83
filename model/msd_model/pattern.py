# ==============================================================================
# pattern.py    PRBS15 pattern generator
# ==============================================================================

PERIOD = 32767


def load(seed):
    seed &= 0x7FFF
    return seed if seed else 0x7FFF


def step(state):
    return ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)


def bits(seed, count):
    """Pattern bits of a track from position 0, and the state before each bit."""
    state = load(seed)
    values = []
    states = []
    for _ in range(count):
        states.append(state)
        values.append(state >> 14)
        state = step(state)
    return values, states


def seed_for(position, window):
    """Seed that puts the bit sequence window (15 bits or more) at position."""
    target = 0
    for bit in window[:15]:
        target = (target << 1) | bit
    state = 0x7FFF
    for _ in range(PERIOD):
        if state == target:
            break
        state = step(state)
    else:
        raise ValueError("window not in the sequence")

    # Step back by position: stepping forward PERIOD - position is the same.
    for _ in range((PERIOD - position % PERIOD) % PERIOD):
        state = step(state)
    return state
