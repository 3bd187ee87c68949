"""Reference model of the pilot-tone phase-noise canceller."""

from .pnc_model import (PncModel, UnknownValueError, delay_for_walkoff,
                        make_symbols, pack_symbols, unpack_symbols)

__all__ = ["PncModel", "UnknownValueError", "delay_for_walkoff",
           "make_symbols", "pack_symbols", "unpack_symbols"]
