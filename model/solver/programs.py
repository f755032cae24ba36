# ------------------------------------------------------------------
# programs.py
# Solver blocks for P3P, Gauss-Newton refinement and output
# ------------------------------------------------------------------
"""Solver programs built as straight-line blocks.

p3p follows Lambda Twist (Persson and Nordberg, "Lambda Twist: An Accurate
Fast Robust Perspective Three Point (P3P) Solver", ECCV 2018) without
branches: one root of the cubic by Newton steps from a bracketing start, the
two lines of the degenerate conic from homogeneous eigenvectors, and all four
candidates scored on the fourth record. The refinement blocks run
Gauss-Newton on the normalized image residual with a left perturbation
(rotation first, then translation) and a Cholesky solve.
"""
from model.solver.builder import Block

# ------------------------------------------------------------------
# Program constants
# ------------------------------------------------------------------
Z_MIN = 1.0                 # map units; a depth at or below it is rejected
COLLINEAR_SIN2 = 1.0e-4     # squared sine of the smallest accepted sample angle
CUBIC_STEPS = 6
NO_FIT = 1.0e30             # error of a rejected candidate
TINY = 2.0 ** -100          # floor under square-root operands
PIVOT_RATIO = 1.0e-5        # Cholesky pivot against its own diagonal
PIVOT_FLOOR = 1.0e-30

ROTATION = ("r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22")
TRANSLATION = ("tx", "ty", "tz")
POSE = ROTATION + TRANSLATION
NORMAL = tuple(f"h{i}{j}" for i in range(6) for j in range(i, 6))
GRADIENT = tuple(f"g{i}" for i in range(6))


# ------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------
def recip(b, x, steps=2):
    s = b.rcp_seed(x)
    for _ in range(steps):
        e = b.fma(b.neg(x), s, b.const(1.0))
        s = b.fma(s, e, s)
    return s


def rsqrt(b, x, steps=2):
    y = b.rsq_seed(x)
    half_x = b.mul(x, b.const(0.5))
    for _ in range(steps):
        r = b.fma(b.neg(half_x), b.mul(y, y), b.const(0.5))
        y = b.fma(y, r, y)
    return y


def floor_tiny(b, x):
    tiny = b.const(TINY)
    return b.select_lt(x, tiny, tiny, x)


def sqrt_ratio(b, p, q, steps=2):
    """sqrt(p / q) as p / sqrt(p q), for p >= 0 and q > 0."""
    return b.mul(p, rsqrt(b, floor_tiny(b, b.mul(p, q)), steps))


def larger_magnitude(b, x, y):
    ax, ay = b.abs(x), b.abs(y)
    return b.select_lt(ax, ay, ay, ax)


def dot(b, x, y):
    return b.fma(x[0], y[0], b.fma(x[1], y[1], b.mul(x[2], y[2])))


def cross(b, x, y):
    return [b.fma(x[1], y[2], b.neg(b.mul(x[2], y[1]))),
            b.fma(x[2], y[0], b.neg(b.mul(x[0], y[2]))),
            b.fma(x[0], y[1], b.neg(b.mul(x[1], y[0])))]


def sub3(b, x, y):
    return [b.sub(x[i], y[i]) for i in range(3)]


def gate(b, low, high, value, rejected):
    """value when low < high, else rejected (also for a NaN compare)."""
    return b.select_lt(low, high, value, rejected)


# ------------------------------------------------------------------
# P3P
# ------------------------------------------------------------------
def cubic_root(b, k2, k1, k0):
    """One real root of g^3 + k2 g^2 + k1 g + k0."""
    third = b.const(1.0 / 3.0)
    zero = b.const(0.0)

    # start beyond a stationary point
    spread = b.fma(k2, k2, b.mul(k1, b.const(-3.0)))
    root_spread = b.mul(spread, rsqrt(b, floor_tiny(b, spread), 1))
    inflection = b.mul(k2, b.neg(third))
    t1 = b.fma(root_spread, b.neg(third), inflection)
    t2 = b.fma(root_spread, third, inflection)
    h1 = b.fma(b.fma(b.add(t1, k2), t1, k1), t1, k0)
    h2 = b.fma(b.fma(b.add(t2, k2), t2, k1), t2, k0)
    inverse_spread = b.rcp_seed(root_spread)
    left_sq = floor_tiny(b, b.mul(h1, inverse_spread))
    right_sq = floor_tiny(b, b.mul(b.neg(h2), inverse_spread))
    left = b.sub(t1, b.mul(left_sq, b.rsq_seed(left_sq)))
    right = b.add(t2, b.mul(right_sq, b.rsq_seed(right_sq)))
    start = b.select_lt(zero, h1, left, b.select_lt(h2, zero, right, inflection))

    # Without stationary points the root lies within both |h|/p and the cube
    # root of |h| of the inflection. max(h^1/2, h^1/4) stands in for the cube
    # root, so the start stays on the outer side and Newton cannot overshoot.
    h_inflection = b.fma(b.fma(b.add(inflection, k2), inflection, k1), inflection, k0)
    magnitude = floor_tiny(b, b.abs(h_inflection))
    slope_inflection = b.mul(spread, b.neg(third))
    linear = b.mul(magnitude, b.rcp_seed(slope_inflection))
    square_root = b.mul(magnitude, b.rsq_seed(magnitude))
    fourth_root = b.mul(square_root, b.rsq_seed(square_root))
    cubic = larger_magnitude(b, square_root, fourth_root)
    distance = b.select_lt(linear, cubic, linear, cubic)
    monotone = b.select_lt(zero, h_inflection, b.sub(inflection, distance),
                           b.add(inflection, distance))
    root = b.select_lt(spread, zero, monotone, start)

    # Newton steps
    three = b.const(3.0)
    twice_k2 = b.add(k2, k2)
    for _ in range(CUBIC_STEPS):
        value = b.fma(b.fma(b.add(root, k2), root, k1), root, k0)
        slope = b.fma(b.fma(three, root, twice_k2), root, k1)
        root = b.fma(b.neg(value), recip(b, slope, 1), root)
    return root


def p3p(b):
    zero = b.const(0.0)
    one = b.const(1.0)
    two = b.const(2.0)
    no_fit = b.const(NO_FIT)

    point = [[b.field(s, n) for n in "xyz"] for s in range(4)]
    image = [[b.field(s, n) for n in "uv"] for s in range(4)]

    # bearing norms and cosines
    norm = []
    for s in range(3):
        u, v = image[s]
        norm.append(rsqrt(b, b.fma(u, u, b.fma(v, v, one))))

    def cosine(i, j):
        raw = b.fma(image[i][0], image[j][0], b.fma(image[i][1], image[j][1], one))
        return b.mul(raw, b.mul(norm[i], norm[j]))

    c12, c13, c23 = cosine(0, 1), cosine(0, 2), cosine(1, 2)

    # map-point geometry
    d12 = sub3(b, point[0], point[1])
    d13 = sub3(b, point[0], point[2])
    d23 = sub3(b, point[1], point[2])
    a12, a13, a23 = dot(b, d12, d12), dot(b, d13, d13), dot(b, d23, d23)
    normal = cross(b, d12, d13)
    normal_sq = dot(b, normal, normal)

    # collinear or repeated points
    collinear_bound = b.fma(b.mul(a12, b.const(COLLINEAR_SIN2)), a13, b.const(0.5))
    spread_ok = gate(b, collinear_bound, normal_sq, one, zero)

    # Scale the squared distances near 1 to keep the conic products in
    # range. Any scale s works because the depths grow by 1/sqrt(s).
    scale = b.rcp_seed(b.add(b.add(a12, a13), a23))
    depth_scale = rsqrt(b, scale)
    a12, a13, a23 = b.mul(a12, scale), b.mul(a13, scale), b.mul(a23, scale)
    norm = [b.mul(n, depth_scale) for n in norm]

    # cubic of the degenerate conic
    s12 = b.fma(b.neg(c12), c12, one)
    s13 = b.fma(b.neg(c13), c13, one)
    s23 = b.fma(b.neg(c23), c23, one)
    blob = b.fma(b.mul(c12, c23), c13, b.neg(one))
    a23_s13 = b.mul(a23, s13)
    a13_s23 = b.mul(a13, s23)
    a23_s12 = b.mul(a23, s12)
    blob_a23 = b.mul(blob, a23)
    p3 = b.mul(a13, b.sub(a23_s13, b.mul(a13, s23)))
    p2 = b.fma(b.add(blob_a23, blob_a23), a13,
               b.fma(a13_s23, b.fma(two, a12, a13),
                     b.mul(a23_s13, b.sub(a23, a12))))
    p1 = b.fma(a23_s12, b.sub(a13, a23),
               b.fma(b.neg(b.mul(a12, a12)), s23,
                     b.mul(b.mul(a12, b.const(-2.0)), b.add(blob_a23, a13_s23))))
    p0 = b.mul(a12, b.fma(a12, s23, b.neg(a23_s12)))
    inverse_p3 = recip(b, p3)
    gamma = cubic_root(b, b.mul(p2, inverse_p3), b.mul(p1, inverse_p3),
                       b.mul(p0, inverse_p3))

    # conic matrix, one eigenvalue zero
    m00 = b.fma(b.neg(a23), gamma, a23)
    m01 = b.mul(b.neg(a23), c12)
    m02 = b.mul(b.mul(a23, c13), gamma)
    m11 = b.fma(a13, gamma, b.sub(a23, a12))
    m12 = b.mul(b.neg(c23), b.fma(a13, gamma, b.neg(a12)))
    m22 = b.fma(gamma, b.sub(a13, a23), b.neg(a12))

    # the two other eigenvalues
    trace = b.add(b.add(m00, m11), m22)
    minors = b.fma(m00, b.add(m11, m22),
                   b.fma(m11, m22,
                         b.neg(b.fma(m01, m01, b.fma(m02, m02, b.mul(m12, m12))))))
    disc = b.fma(trace, trace, b.mul(minors, b.const(-4.0)))
    root_disc = b.mul(disc, rsqrt(b, floor_tiny(b, disc)))
    e_plus = b.mul(b.add(trace, root_disc), b.const(0.5))
    e_minus = b.mul(b.sub(trace, root_disc), b.const(0.5))
    e1 = b.select_lt(zero, trace, e_plus, e_minus)
    inverse_e1 = recip(b, e1)
    e2 = b.mul(minors, inverse_e1)

    # Eigenvector of e as the adjugate column of m - e I with the largest
    # diagonal entry. A fixed column loses all precision when that component
    # of the eigenvector is near zero.
    def eigenvector(e):
        d0, d1, d2 = b.sub(m00, e), b.sub(m11, e), b.sub(m22, e)

        def minor(p, q, r, t):
            return b.fma(p, q, b.neg(b.mul(r, t)))

        adj00 = minor(d1, d2, m12, m12)
        adj11 = minor(d0, d2, m02, m02)
        adj22 = minor(d0, d1, m01, m01)
        adj01 = minor(m02, m12, m01, d2)
        adj02 = minor(m01, m12, m02, d1)
        adj12 = minor(m01, m02, d0, m12)
        columns = [(adj00, adj01, adj02), (adj01, adj11, adj12), (adj02, adj12, adj22)]
        size = [b.abs(adj00), b.abs(adj11), b.abs(adj22)]
        first = [b.select_lt(size[0], size[1], columns[1][i], columns[0][i]) for i in range(3)]
        first_size = b.select_lt(size[0], size[1], size[1], size[0])
        return [b.select_lt(first_size, size[2], columns[2][i], first[i]) for i in range(3)]

    v1, v2 = eigenvector(e1), eigenvector(e2)
    ratio = b.mul(b.neg(e2), b.mul(inverse_e1, dot(b, v1, v1)))
    slope = sqrt_ratio(b, floor_tiny(b, ratio), dot(b, v2, v2))

    # inverse of [d12 d13 n] and the fourth point in that frame
    inverse_normal = recip(b, normal_sq)
    rows = [[b.mul(x, inverse_normal) for x in cross(b, d13, normal)],
            [b.mul(x, inverse_normal) for x in cross(b, normal, d12)],
            [b.mul(x, inverse_normal) for x in normal]]
    offset4 = sub3(b, point[3], point[0])
    frame4 = [dot(b, row, offset4) for row in rows]

    def camera_points(depths):
        rays = []
        for s in range(3):
            u, v = image[s]
            rays.append([b.mul(u, depths[s]), b.mul(v, depths[s]), depths[s]])
        yd1 = sub3(b, rays[0], rays[1])
        yd2 = sub3(b, rays[0], rays[2])
        return rays[0], yd1, yd2, cross(b, yd1, yd2)

    # candidates from both lines
    d1312 = b.sub(a13, a12)
    twice_d1312 = b.add(d1312, d1312)
    k13 = b.mul(b.add(a12, a12), c13)
    k12 = b.mul(b.add(a13, a13), c12)
    minus_2c23 = b.mul(c23, b.const(-2.0))
    best_error = no_fit
    best_depths = [zero, zero, zero]
    for sign in (1, -1):
        line = [b.fma(b.neg(slope) if sign > 0 else slope, v2[i], v1[i]) for i in range(3)]
        inverse_m0 = recip(b, line[0])
        w0 = b.mul(b.neg(line[1]), inverse_m0)
        w1 = b.mul(b.neg(line[2]), inverse_m0)

        # quadratic in tau = l3 / l2
        qa = b.fma(b.fma(d1312, w1, k13), w1, b.neg(a12))
        qb = b.fma(w0, b.fma(twice_d1312, w1, k13), b.neg(b.mul(k12, w1)))
        qc = b.fma(b.fma(d1312, w0, b.neg(k12)), w0, a13)
        qdisc = b.fma(qb, qb, b.neg(b.mul(b.mul(qa, b.const(4.0)), qc)))
        qroot = b.mul(qdisc, rsqrt(b, floor_tiny(b, qdisc)))
        half_inverse = b.mul(recip(b, qa), b.const(0.5))
        minus_b_half = b.mul(b.neg(qb), half_inverse)

        for root_sign in (1, -1):
            tau = b.fma(qroot if root_sign > 0 else b.neg(qroot), half_inverse, minus_b_half)
            den = b.fma(tau, b.add(tau, minus_2c23), one)
            l2 = sqrt_ratio(b, a23, den)
            ratio1 = b.fma(w1, tau, w0)
            depths = [b.mul(b.mul(ratio1, l2), norm[0]),
                      b.mul(l2, norm[1]),
                      b.mul(b.mul(tau, l2), norm[2])]
            ray1, yd1, yd2, yd3 = camera_points(depths)
            fourth = [b.fma(frame4[0], yd1[i],
                            b.fma(frame4[1], yd2[i], b.fma(frame4[2], yd3[i], ray1[i])))
                      for i in range(3)]
            inverse_z = recip(b, fourth[2], 1)
            error_u = b.fma(fourth[0], inverse_z, b.neg(image[3][0]))
            error_v = b.fma(fourth[1], inverse_z, b.neg(image[3][1]))
            error = larger_magnitude(b, error_u, error_v)

            # reject impossible candidates
            error = gate(b, b.const(Z_MIN), fourth[2], error, no_fit)
            error = gate(b, zero, tau, error, no_fit)
            error = gate(b, zero, ratio1, error, no_fit)
            error = gate(b, zero, den, error, no_fit)
            error = b.select_lt(qdisc, zero, no_fit, error)

            best_depths = [b.select_lt(error, best_error, depths[i], best_depths[i])
                           for i in range(3)]
            best_error = b.select_lt(error, best_error, error, best_error)

    # pose of the best candidate
    ray1, yd1, yd2, yd3 = camera_points(best_depths)
    rotation = []
    for i in range(3):
        for j in range(3):
            rotation.append(b.fma(yd1[i], rows[0][j],
                                  b.fma(yd2[i], rows[1][j], b.mul(yd3[i], rows[2][j]))))
    translation = []
    for i in range(3):
        rp = b.fma(rotation[3 * i], point[0][0],
                   b.fma(rotation[3 * i + 1], point[0][1],
                         b.mul(rotation[3 * i + 2], point[0][2])))
        translation.append(b.sub(ray1[i], rp))

    # validity
    valid = gate(b, best_error, no_fit, spread_ok, zero)
    for value in rotation + translation + [best_error]:
        valid = b.select_finite(value, valid, zero)

    for name, value in zip(ROTATION, rotation):
        b.out_fixed(name, value, frac=14, width=16)
    for name, value in zip(TRANSLATION, translation):
        b.out_fixed(name, value, frac=0, width=18)
    b.out_fixed("residual", best_error, frac=16, width=16, signed=False)
    b.out_flag("valid", valid)
    return b


def build_p3p():
    return p3p(Block("p3p")).prune()
