# ----------------------------------------------------------------------------
# test_decoder.py
# Model streams decoded by libde265 and by ffmpeg
# ----------------------------------------------------------------------------

import copy
import ctypes
import importlib.util
import random
import shutil
import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import binarizer_model as model                              # noqa: E402
from model import records as rec                                        # noqa: E402
from model.bin_merge import pack_beats                                  # noqa: E402
from model.coder_stream import annex_b                                  # noqa: E402
from model.quantizer import Picture, SliceConfig, SliceSpec, StreamWriter  # noqa: E402

spec = importlib.util.spec_from_file_location("gen_cases", ROOT / "scripts" / "gen_cases.py")
gen = importlib.util.module_from_spec(spec)
spec.loader.exec_module(gen)


# ============================================================================
# Decoders
# ============================================================================

WAITING_FOR_INPUT = 13


def load_libde265():
    """The system's libde265, which the machine image carries (Debian package libde265-0)."""
    library = ctypes.CDLL("libde265.so.0")
    library.de265_new_decoder.restype = ctypes.c_void_p
    library.de265_free_decoder.argtypes = [ctypes.c_void_p]
    library.de265_push_data.argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int, ctypes.c_int64,
                                        ctypes.c_void_p]
    library.de265_flush_data.argtypes = [ctypes.c_void_p]
    library.de265_decode.argtypes = [ctypes.c_void_p, ctypes.POINTER(ctypes.c_int)]
    library.de265_get_warning.argtypes = [ctypes.c_void_p]
    library.de265_get_error_text.restype = ctypes.c_char_p
    library.de265_get_next_picture.argtypes = [ctypes.c_void_p]
    library.de265_get_next_picture.restype = ctypes.c_void_p
    library.de265_get_image_plane.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.POINTER(ctypes.c_int)]
    library.de265_get_image_plane.restype = ctypes.POINTER(ctypes.c_uint8)
    library.de265_get_image_width.argtypes = [ctypes.c_void_p, ctypes.c_int]
    library.de265_get_image_height.argtypes = [ctypes.c_void_p, ctypes.c_int]
    library.de265_get_bits_per_pixel.argtypes = [ctypes.c_void_p, ctypes.c_int]
    return library


LIBDE265 = load_libde265()


def decode_libde265(data):
    """Decoded pictures (three planes of bytes each) and every error or warning."""
    decoder = LIBDE265.de265_new_decoder()
    buffer = ctypes.create_string_buffer(data, len(data))
    LIBDE265.de265_push_data(decoder, buffer, len(data), 0, None)
    LIBDE265.de265_flush_data(decoder)
    messages = []
    pictures = []
    more = ctypes.c_int(1)
    while more.value:
        code = LIBDE265.de265_decode(decoder, ctypes.byref(more))
        if code not in (0, WAITING_FOR_INPUT):
            messages.append(LIBDE265.de265_get_error_text(code).decode())
        while (warning := LIBDE265.de265_get_warning(decoder)) != 0:
            messages.append(LIBDE265.de265_get_error_text(warning).decode())
        while image := LIBDE265.de265_get_next_picture(decoder):
            planes = []
            for channel in range(3):
                stride = ctypes.c_int()
                plane = LIBDE265.de265_get_image_plane(image, channel, ctypes.byref(stride))
                width = LIBDE265.de265_get_image_width(image, channel)
                width *= (LIBDE265.de265_get_bits_per_pixel(image, channel) + 7) // 8
                height = LIBDE265.de265_get_image_height(image, channel)
                planes.append(b"".join(bytes(plane[y * stride.value:y * stride.value + width])
                                       for y in range(height)))
            pictures.append(planes)
    LIBDE265.de265_free_decoder(decoder)
    return pictures, messages


# Raw formats of the streams' SPS (4:2:0 at 8 or 10 bits): chroma subsampling
# in each direction and bytes per sample, little-endian as libde265 gives them
RAW_FORMATS = {
    "yuv420p":     (2, 1),
    "yuv420p10le": (2, 2),
}

FFMPEG_TIMEOUT = 120


def run_ffmpeg(command, data):
    """Output and messages of one ffmpeg tool; a missing tool fails the test."""
    path = shutil.which(command[0])
    if path is None:
        pytest.fail(f"{command[0]} not found (Debian package ffmpeg)")
    result = subprocess.run([path, *command[1:]], input=data, capture_output=True, timeout=FFMPEG_TIMEOUT)
    messages = result.stderr.decode(errors="replace").splitlines()
    if result.returncode:
        messages.append(f"{command[0]} exit status {result.returncode}")
    return result.stdout, messages


def decode_ffmpeg(data):
    """Pictures and messages as decode_libde265 gives them, from ffmpeg's HEVC decoder.

    ffprobe reads the format from the stream's SPS, and ffmpeg writes the
    pictures in exactly that format, because a conversion to another bit depth
    would go unseen in comparisons of one decoder's pictures with each other."""
    probe, messages = run_ffmpeg(["ffprobe", "-v", "error", "-f", "hevc", "-select_streams", "v:0",
                                  "-show_entries", "stream=pix_fmt,width,height",
                                  "-of", "default=noprint_wrappers=1", "pipe:0"], data)
    fields = dict(line.split("=", 1) for line in probe.decode().splitlines() if "=" in line)
    if messages or fields.get("pix_fmt") not in RAW_FORMATS:
        return [], messages + [f"stream format {fields} not read or not handled"]
    subsampling, sample_bytes = RAW_FORMATS[fields["pix_fmt"]]
    width = int(fields["width"])
    height = int(fields["height"])

    raw, messages = run_ffmpeg(["ffmpeg", "-v", "error", "-threads", "1", "-f", "hevc", "-i", "pipe:0",
                                "-fps_mode", "passthrough", "-f", "rawvideo", "-pix_fmt", fields["pix_fmt"],
                                "pipe:1"], data)

    # Split into pictures and planes
    luma = width * height * sample_bytes
    chroma = -(-width // subsampling) * -(-height // subsampling) * sample_bytes
    size = luma + 2 * chroma
    if len(raw) % size:
        messages.append(f"{len(raw)} bytes of output are not whole pictures of {size} bytes")
    pictures = []
    for start in range(0, len(raw) - size + 1, size):
        picture = raw[start:start + size]
        pictures.append([picture[:luma], picture[luma:luma + chroma], picture[luma + chroma:]])
    return pictures, messages


DECODERS = {
    "libde265": decode_libde265,
    "ffmpeg":   decode_ffmpeg,
}


@pytest.fixture(params=list(DECODERS))
def decode(request):
    return DECODERS[request.param]


# ============================================================================
# Sequences
# ============================================================================

def random_sequence(seed, count=4):
    """Pictures of one size and SPS, with their own tiles, PPS tools and slices; the first is intra."""
    rng = random.Random(seed)
    width, height = rng.choice([(128, 72), (136, 64), (72, 120), (192, 128), (64, 64), (200, 136)])
    base = gen.random_config(rng)
    sequence = []
    for index in range(count):
        columns = -(-width // 64)
        rows = -(-height // 64)
        tile_columns = ()
        tile_rows = ()
        if rng.random() < 0.4 and columns > 1:
            tile_columns = tuple(sorted(rng.sample(range(1, columns), rng.randint(1, columns - 1))))
        if rng.random() < 0.3 and rows > 1:
            tile_rows = (rng.randrange(1, rows),)
        picture = Picture(width, height, tile_columns, tile_rows)
        config = replace(base, sign_data_hiding=rng.getrandbits(1), transform_skip_enabled=rng.getrandbits(1),
                         cu_qp_delta_enabled=rng.getrandbits(1), diff_cu_qp_delta_depth=rng.randrange(4),
                         entropy_sync=rng.getrandbits(1))
        starts = gen.random_slice_starts(rng, picture, config.entropy_sync, rng.randint(1, 3))
        specs = [SliceSpec(start, gen.slice_level(config, rng, rec.SLICE_I if index == 0 else None))
                 for start in starts]
        sequence.append((picture, specs))
    return sequence


def sync_allowed(picture, specs):
    """A slice that starts inside a CTU row must end in it when entropy sync is on."""
    starts = [slice_spec.first for slice_spec in specs]
    row_starts = [index for index, (column, row) in enumerate(picture.order)
                  if column == picture.tile_bounds[picture.tile_of[(column, row)]][0]]
    for start in starts:
        following = [index for index in row_starts if index > start]
        if start not in row_starts and following and not any(start < other <= following[0] for other in starts):
            return False
    return True


def variant(sequence, flip_init, flip_sync):
    """The same pictures with cabac_init_flag and entropy sync flipped where that cannot change them.

    The decoder keeps wavefront contexts by picture column, so it cannot judge
    entropy sync inside tiles, and entropy sync also resets the QP predictor at
    each CTU row, which changes pictures with coded QP deltas."""
    changed = []
    for picture, specs in copy.deepcopy(sequence):
        config = specs[0].config
        sync = config.entropy_sync
        if len(picture.tile_bounds) > 1:
            sync = 0
        elif flip_sync and not config.cu_qp_delta_enabled and (sync or sync_allowed(picture, specs)):
            sync ^= 1
        changed.append((picture, [SliceSpec(slice_spec.first,
                                            replace(slice_spec.config, entropy_sync=sync,
                                                    cabac_init_flag=slice_spec.config.cabac_init_flag ^ flip_init))
                                  for slice_spec in specs]))
    return changed


def decode_variants(sequence, make_planner, seed, decode):
    """Every variant decodes without a message, to all pictures, and to the same pictures."""
    reference = None
    for flip_init, flip_sync in ((0, 0), (1, 0), (0, 1), (1, 1)):
        pictures_in = variant(sequence, flip_init, flip_sync)
        writer = StreamWriter(random.Random(seed), junk_fields=True)
        planner = make_planner()
        for picture, specs in pictures_in:
            writer.picture(picture, specs, planner)
        pictures, messages = decode(annex_b(writer.streams, pictures_in))
        assert messages == [], (flip_init, flip_sync)
        assert len(pictures) == len(sequence)
        if reference is None:
            reference = pictures
        assert pictures == reference, (flip_init, flip_sync)


# ============================================================================
# Tests
# ============================================================================

@pytest.mark.parametrize("seed", range(6))
def test_random_sequences(seed, decode):
    sequence = random_sequence(seed)
    decode_variants(sequence, lambda: gen.RandomPlanner(random.Random(seed + 100)), seed, decode)


INTRA = SliceConfig(slice_type=rec.SLICE_I, slice_qp=30, max_depth_intra=1, max_depth_inter=0,
                    sao_luma=1, sao_chroma=1, cu_qp_delta_enabled=1, diff_cu_qp_delta_depth=3)
INTER = replace(INTRA, slice_type=rec.SLICE_P)


def test_dense_groups(decode):
    picture = Picture(128, 64)
    sequence = [(picture, [SliceSpec(0, INTRA)]), (picture, [SliceSpec(0, INTER)])]
    decode_variants(sequence, lambda: gen.DensePlanner(random.Random(1)), 1, decode)


def test_escape_levels(decode):
    picture = Picture(128, 64)
    kinds = ["ones", "twos", "max", "extreme", "ones", "zero", "twos", "extreme"]
    sequence = [(picture, [SliceSpec(0, INTRA)])]
    decode_variants(sequence, lambda: gen.LevelsPlanner(random.Random(2), kinds), 2, decode)


def test_worst_record_ctus(decode):
    picture = Picture(128, 64)
    sequence = [(picture, [SliceSpec(0, INTRA)]), (picture, [SliceSpec(0, INTER)])]
    kinds = ["intra", "intra", "inter", "inter"]
    decode_variants(sequence, lambda: gen.WorstRecordPlanner(random.Random(3), kinds), 3, decode)


def test_skipped_ctus(decode):
    picture = Picture(256, 64)
    sequence = [(picture, [SliceSpec(0, INTRA)]), (picture, [SliceSpec(0, INTER)])]

    def planner():
        coded = gen.RandomPlanner(random.Random(4))
        skipped = gen.SkipPlanner(random.Random(6), {1, 3})
        return gen.ListPlanner([coded] * 4 + [skipped] * 4)

    decode_variants(sequence, planner, 4, decode)


def test_wavefront_row_edges(decode):
    """The P picture is the last one of the wavefront case: saves between
    merge_idx and end_of_slice_segment_flag, and row ends of two terminate bins
    after bypass bins. Its decode must equal that without entropy sync."""
    picture = Picture(*gen.EDGE_PICTURE)
    sequence = [(picture, [SliceSpec(0, replace(gen.EDGE_CONFIG, slice_type=rec.SLICE_I))]),
                (picture, [SliceSpec(0, gen.EDGE_CONFIG)])]
    seed = gen.edge_seed()
    ctus = len(picture.order)

    def planner():
        return gen.ListPlanner([gen.RandomPlanner(random.Random(8))] * ctus
                               + [gen.WavefrontEdgePlanner(random.Random(seed))] * ctus)

    writer = StreamWriter()
    planners = planner()
    for picture_in, specs in sequence:
        writer.picture(picture_in, specs, planners)
    assert gen.edge_patterns(pack_beats(model.run(writer.streams).sequence)) >= gen.EDGE_PATTERNS
    decode_variants(sequence, planner, seed, decode)


def test_chroma_flags_above_their_blocks(decode):
    """cbf_cb and cbf_cr coded at nodes whose first blocks carry no chroma
    levels: 64x64 and 32x32 CUs with chroma in their last block alone, and
    8x8 CUs of four 4x4 luma blocks; all intra in the first picture."""
    picture = Picture(*gen.CHROMA_PICTURE)
    sequence = [(picture, [SliceSpec(0, replace(gen.CHROMA_CONFIG, slice_type=rec.SLICE_I))]),
                (picture, [SliceSpec(0, gen.CHROMA_CONFIG)])]
    decode_variants(sequence, lambda: gen.ChromaFlagPlanner(random.Random(14)), 14, decode)
