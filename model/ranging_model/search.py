from dataclasses import dataclass, field

from .code import code_points
from .fixed import SaturationCount
from .loader import load_capture
from .peak import detected, peak_search
from .transform import code_spectrum, correlate


@dataclass
class SearchResult:
    peak_index: int
    peak_metric: int
    metric_sum: int
    detected: bool
    correlation: tuple
    spectrum: tuple
    saturations: SaturationCount = field(default_factory=SaturationCount)


def run_search(sample_words, doppler, doppler_rate, code_state, threshold, intervals=(7, 6)):
    counts = SaturationCount()
    spectrum = code_spectrum(*code_points(code_state), counts)
    real, imag = load_capture(sample_words, doppler, doppler_rate, intervals, counts)
    correlation = correlate(real, imag, *spectrum, counts)
    index, metric, total = peak_search(*correlation)
    return SearchResult(index, metric, total, detected(metric, total, threshold),
                        correlation, spectrum, counts)
