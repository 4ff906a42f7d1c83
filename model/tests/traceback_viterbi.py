# ==============================================================================
# traceback_viterbi.py    Plain Viterbi with stored decisions and traceback
# ==============================================================================

# Written apart from the model: unbounded integer metrics, explicit
# predecessor search and a traceback of every bit from the best state 31
# steps later.


def branch_level(state, previous):
    bits = [state >> 2 & 1, state >> 1 & 1, state & 1, previous & 1]
    x = [2 * bit - 1 for bit in bits]
    return 6 * (x[0] + x[1] - x[2] - x[3])


def detect(samples, depth=31):
    metrics = [0] * 8
    history = []
    best_states = []
    margins = []
    for sample in samples:
        decisions = []
        new_metrics = []
        differences = []
        for state in range(8):
            candidates = []
            for oldest in (0, 1):
                previous = ((state & 3) << 1) | oldest
                distance = min(127, (sample - branch_level(state, oldest)) ** 2 // 4)
                candidates.append(metrics[previous] + distance)
            take_one = candidates[1] < candidates[0]
            decisions.append(int(take_one))
            new_metrics.append(candidates[1] if take_one else candidates[0])
            differences.append(candidates[1] - candidates[0])
        metrics = new_metrics
        history.append(decisions)
        best = min(range(8), key=lambda state: (metrics[state], state))
        best_states.append(best)
        margins.append(min(127, abs(differences[best])))

    bits = []
    for position in range(len(samples) - depth):
        state = best_states[position + depth]
        for step in range(position + depth, position, -1):
            state = ((state & 3) << 1) | history[step][state]
        bits.append(state >> 2)
    near = [margins[position + 3] for position in range(len(samples) - 3)]
    return bits, near
