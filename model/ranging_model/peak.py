import numpy as np


def metrics(real, imag):
    return np.abs(np.asarray(real, dtype=np.int64)) + np.abs(np.asarray(imag, dtype=np.int64))


def peak_search(real, imag):
    """Largest |I| + |Q|, the lowest index of equal metrics, and the sum of all metrics."""
    values = metrics(real, imag)
    index = int(np.argmax(values))
    return index, int(values[index]), int(values.sum())


def detected(peak_metric, metric_sum, threshold):
    return peak_metric * 32768 >= (threshold & 0xFF) * metric_sum


def signed_lag(peak_index):
    """Samples that the preamble is late against the capture window (negative when early)."""
    return peak_index - 2048 if peak_index >= 1024 else peak_index
