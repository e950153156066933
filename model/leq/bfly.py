from .fixed import narrow

COEF_FRACTION = 13
DATA_BITS = 14


def _output(wa_i, wa_q, a, wb_i, wb_q, b):
    # sum of two full complex products, one narrowing per component
    a_i, a_q = a
    b_i, b_q = b
    real = wa_i * a_i - wa_q * a_q + wb_i * b_i - wb_q * b_q
    imag = wa_i * a_q + wa_q * a_i + wb_i * b_q + wb_q * b_i
    return (narrow(real, COEF_FRACTION, DATA_BITS), narrow(imag, COEF_FRACTION, DATA_BITS))


def apply(x_bins, y_bins, coefs):
    # The identity matrix is exact (W = 2^13 shifts back without rounding), so it passes through.
    if coefs is None:
        return list(x_bins), list(y_bins)

    x_out = []
    y_out = []
    for x, y, word in zip(x_bins, y_bins, coefs):
        w11i, w11q, w12i, w12q, w21i, w21q, w22i, w22q = word
        x_out.append(_output(w11i, w11q, x, w12i, w12q, y))
        y_out.append(_output(w21i, w21q, x, w22i, w22q, y))
    return x_out, y_out
