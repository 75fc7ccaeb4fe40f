#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Generates the testbench cases under tests/cases
# ----------------------------------------------------------------------------

import itertools
import random
import sys
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import binarizer_model as model                          # noqa: E402
from model import hevc_tables as tables                             # noqa: E402
from model import records as rec                                    # noqa: E402
from model.bin_merge import beat_count, pack_beats                  # noqa: E402
from model.bins import Bin, BYPASS, CONTEXT, TERMINATE, Placeholder, SAVE, Token   # noqa: E402
from model.cu_sequencer import CuSequencer, ResidualRequest         # noqa: E402
from model.quantizer import (CuPlan, CtuPlan, Picture, PuPlan, SaoPlan, SliceConfig,   # noqa: E402
                             SliceSpec, StreamWriter, TreeNode, zero_block)
from model.residual import Bank, BlockCoder, code_block             # noqa: E402

CASES = ROOT / "tests" / "cases"
MAX_LEVEL = 32767
MIN_LEVEL = -32768


# ============================================================================
# Coefficient blocks
# ============================================================================

def random_sign(rng, magnitude):
    return magnitude if rng.getrandbits(1) else -magnitude


def random_level(rng, escape):
    """A nonzero level: mostly small, now and then an escape up to the 16-bit limits."""
    roll = rng.random()
    if roll < escape:
        pick = rng.random()
        if pick < 0.2:
            return MIN_LEVEL
        if pick < 0.4:
            return MAX_LEVEL
        return random_sign(rng, rng.randint(16, MAX_LEVEL))
    if roll < 0.7:
        return random_sign(rng, 1)
    if roll < 0.9:
        return random_sign(rng, 2)
    return random_sign(rng, rng.randint(3, 40))


def random_block(rng, log2, style, escape=0.02):
    """Levels of one transform block in one of a few densities."""
    size = 1 << log2
    block = zero_block(size)
    if style == "zero":
        return block
    if style == "sparse":
        for _ in range(rng.randint(1, 4)):
            x = int(size * rng.random() ** 2)
            y = int(size * rng.random() ** 2)
            block[y][x] = random_level(rng, escape)
        return block
    # mixed: each group zero, sparse or dense, denser towards DC
    for gy in range(0, size, 4):
        for gx in range(0, size, 4):
            distance = (gx + gy) / (2 * size)
            roll = rng.random()
            if roll < 0.25 + distance:
                continue
            dense = roll > 0.8 + distance / 4
            for y in range(gy, gy + 4):
                for x in range(gx, gx + 4):
                    if dense or rng.random() < 0.2:
                        block[y][x] = random_level(rng, escape)
    return block


def group_block(log2, pattern, rng):
    """A block whose 4x4 groups all follow one pattern (raster level values before signs)."""
    size = 1 << log2
    block = zero_block(size)
    for y in range(size):
        for x in range(size):
            block[y][x] = pattern(x & 3, y & 3, x >> 2, y >> 2)
            if block[y][x] != MIN_LEVEL and rng.getrandbits(1):
                block[y][x] = -block[y][x]
    return block


# ============================================================================
# Random planner
# ============================================================================

class RandomPlanner:
    """Random but legal CU trees, prediction data and levels."""

    def __init__(self, rng, block_styles=(("zero", 5), ("sparse", 4), ("mixed", 1)), escape=0.02,
                 split=(0.7, 0.6, 0.5), skip=0.25, intra_in_inter=0.2):
        self.rng = rng
        self.styles = [style for style, weight in block_styles for _ in range(weight)]
        self.escape = escape
        self.split = split
        self.skip = skip
        self.intra_in_inter = intra_in_inter

    def __call__(self, context):
        self.config = context.config
        self.width, self.height = context.size
        rng = self.rng
        saos = []
        for _ in range(3):
            type_idx = rng.randrange(3)
            saos.append(SaoPlan(type_idx, tuple(rng.randrange(32) for _ in range(4)),
                                tuple(rng.getrandbits(1) for _ in range(4)), rng.randrange(32), rng.randrange(4)))
        self.cus = []
        self.quadtree(0, 0, 6, 0)
        return CtuPlan(self.cus, rng.random() < 0.3, rng.random() < 0.3, tuple(saos))

    def quadtree(self, x0, y0, log2, depth):
        size = 1 << log2
        if x0 >= self.width or y0 >= self.height:
            return
        inside = x0 + size <= self.width and y0 + size <= self.height
        if log2 > 3 and (not inside or self.rng.random() < self.split[depth]):
            half = size >> 1
            for dy in (0, half):
                for dx in (0, half):
                    self.quadtree(x0 + dx, y0 + dy, log2 - 1, depth + 1)
            return
        self.cus.append(self.coding_unit(x0, y0, log2))

    def coding_unit(self, x0, y0, log2):
        rng = self.rng
        config = self.config
        if config.slice_type == rec.SLICE_I:
            mode = "intra"
        else:
            roll = rng.random()
            mode = "skip" if roll < self.skip else "intra" if roll < self.skip + self.intra_in_inter else "inter"
        cu = CuPlan(x0, y0, log2, mode)
        qp_range = 26 + (6 if config.ten_bit else 0)
        cu.qp_delta = rng.randint(-qp_range, qp_range - 1) if rng.random() < 0.7 else 0
        if mode == "skip":
            cu.merge_idx = rng.randint(0, config.max_merge_cand_minus1)
            return cu
        if mode == "intra":
            cu.part_mode = rec.PART_NxN if log2 == 3 and rng.random() < 0.5 else rec.PART_2Nx2N
            partitions = 4 if cu.part_mode == rec.PART_NxN else 1
            cu.luma_modes = [rng.choice((0, 1, 10, 26)) if rng.random() < 0.5 else rng.randrange(35)
                             for _ in range(partitions)]
            cu.chroma_mode = rng.randrange(5)
        else:
            choices = [rec.PART_2Nx2N] * 3 + [rec.PART_2NxN, rec.PART_Nx2N]
            if config.amp_enabled and log2 > 3:
                choices += [rec.PART_2NxnU, rec.PART_2NxnD, rec.PART_nLx2N, rec.PART_nRx2N]
            cu.part_mode = rng.choice(choices)
            count = 1 if cu.part_mode == rec.PART_2Nx2N else 2
            cu.pus = [self.prediction_unit(log2 == 3 and count == 2) for _ in range(count)]
        cu.tree = self.transform_tree(cu, log2, 0)
        return cu

    def prediction_unit(self, small):
        rng = self.rng
        config = self.config
        pu = PuPlan(merge_flag=int(rng.random() < 0.35))
        pu.merge_idx = rng.randint(0, config.max_merge_cand_minus1)
        if config.slice_type == rec.SLICE_B:
            pu.inter_pred_idc = rng.choice((rec.PRED_L0, rec.PRED_L1) if small
                                           else (rec.PRED_L0, rec.PRED_L1, rec.PRED_BI, rec.PRED_BI))
        pu.ref_idx_l0 = rng.randint(0, config.num_ref_idx_l0_minus1)
        pu.ref_idx_l1 = rng.randint(0, config.num_ref_idx_l1_minus1)
        pu.mvp_l0_flag = rng.getrandbits(1)
        pu.mvp_l1_flag = rng.getrandbits(1)
        pu.mvd_l0 = (self.mvd(), self.mvd())
        pu.mvd_l1 = (self.mvd(), self.mvd())
        return pu

    def mvd(self):
        rng = self.rng
        roll = rng.random()
        if roll < 0.25:
            return 0
        if roll < 0.6:
            return rng.randint(-3, 3)
        if roll < 0.9:
            return rng.randint(-400, 400)
        return rng.choice((-32768, 32767, rng.randint(-32768, 32767)))

    def transform_tree(self, cu, log2, depth):
        config = self.config
        rng = self.rng
        intra_split = cu.mode == "intra" and cu.part_mode == rec.PART_NxN
        max_depth = config.max_depth_intra + int(intra_split) if cu.mode == "intra" else config.max_depth_inter
        inter_split = (config.max_depth_inter == 0 and cu.mode == "inter"
                       and cu.part_mode != rec.PART_2Nx2N and depth == 0)
        if log2 > 5 or (intra_split and depth == 0) or inter_split:
            split = True
        elif 2 < log2 <= 5 and depth < max_depth:
            split = rng.random() < 0.4
        else:
            split = False
        node = TreeNode(log2)
        if split:
            node.children = [self.transform_tree(cu, log2 - 1, depth + 1) for _ in range(4)]
            if log2 == 3:
                node.chroma = self.chroma_blocks(2)
                node.transform_skip = (0,) + tuple(rng.getrandbits(1) for _ in range(2))
            return node
        node.luma = random_block(rng, log2, rng.choice(self.styles), self.escape)
        if log2 > 2:
            node.chroma = self.chroma_blocks(log2 - 1)
        node.transform_skip = tuple(rng.getrandbits(1) for _ in range(3))
        return node

    def chroma_blocks(self, log2):
        return tuple(random_block(self.rng, log2, self.rng.choice(self.styles), self.escape) for _ in range(2))


def random_config(rng, slice_type=None, **overrides):
    config = SliceConfig(
        slice_type=rng.randrange(3) if slice_type is None else slice_type,
        slice_qp=rng.randint(0, 51),
        cabac_init_flag=rng.getrandbits(1),
        sign_data_hiding=rng.getrandbits(1),
        transform_skip_enabled=rng.getrandbits(1),
        cu_qp_delta_enabled=rng.getrandbits(1),
        diff_cu_qp_delta_depth=rng.randrange(4),
        sao_luma=rng.getrandbits(1),
        sao_chroma=rng.getrandbits(1),
        amp_enabled=rng.getrandbits(1),
        max_merge_cand_minus1=rng.randrange(5),
        num_ref_idx_l0_minus1=rng.choice((0, 1, 2, 3, 14)),
        num_ref_idx_l1_minus1=rng.choice((0, 1, 2, 14)),
        mvd_l1_zero=rng.getrandbits(1),
        max_depth_inter=rng.randrange(4),
        max_depth_intra=rng.randrange(4),
        ten_bit=rng.getrandbits(1))
    for name, value in overrides.items():
        setattr(config, name, value)
    return config


def slice_level(config, rng, slice_type=None):
    """Same picture-level fields, new slice-level ones."""
    fields = dict(config.__dict__)
    fields.update(
        slice_type=rng.randrange(3) if slice_type is None else slice_type,
        slice_qp=rng.randint(0, 51),
        cabac_init_flag=rng.getrandbits(1),
        sao_luma=rng.getrandbits(1),
        sao_chroma=rng.getrandbits(1),
        max_merge_cand_minus1=rng.randrange(5),
        num_ref_idx_l0_minus1=rng.randrange(4),
        num_ref_idx_l1_minus1=rng.randrange(4),
        mvd_l1_zero=rng.getrandbits(1))
    return SliceConfig(**fields)


# ============================================================================
# Dense planners: workload, slices and levels
# ============================================================================

def dense_group(x, y, group_x, group_y):
    """First coded level 2 (scan position 15 is the group's (3, 3)), the rest 1; DC group all ones."""
    if group_x == 0 and group_y == 0:
        return 1
    return 2 if (x, y) == (3, 3) else 1


class DensePlanner:
    """One intra 64x64 CU a CTU, its first 32x32 blocks of dense low levels and the rest zero.

    Blocks numbered in flips start their last group with level 1 instead of 2,
    one context-coded bin less, to make a run of context-coded bins even."""

    def __init__(self, rng, dense_blocks=4, flips=frozenset()):
        self.rng = rng
        self.dense_blocks = dense_blocks
        self.flips = flips
        self.blocks = []            # every block in coding order

    def __call__(self, context):
        children = []
        for index in range(4):
            if index >= self.dense_blocks:
                children.append(TreeNode(5, luma=zero_block(32), chroma=(zero_block(16), zero_block(16))))
                continue
            node = TreeNode(5, luma=group_block(5, dense_group, self.rng))
            node.chroma = (group_block(4, dense_group, self.rng), group_block(4, dense_group, self.rng))
            for block in (node.luma, node.chroma[0], node.chroma[1]):
                if len(self.blocks) in self.flips:
                    corner = len(block) - 1
                    block[corner][corner] = 1 if block[corner][corner] > 0 else -1
                self.blocks.append(block)
            children.append(node)
        width, height = context.size
        if (width, height) != (64, 64):
            raise ValueError("dense CTUs must be whole")
        cu = CuPlan(0, 0, 6, "intra", luma_modes=[26], chroma_mode=4, tree=TreeNode(6, children=children))
        return CtuPlan([cu])


def sequence_with_blocks(streams):
    """Bitstream-order sequence and, for each item, the number of its residual block (-1 for CU syntax)."""
    sequencer = CuSequencer()
    sequence = []
    owner = []
    number = 0
    for words, bank in zip(model.ctu_records(streams.records), model.ctu_banks(streams.coefficients)):
        cu_items, requests = sequencer.code_ctu(words)
        for item in cu_items:
            if isinstance(item, Placeholder):
                block = code_block(item.request, bank)
                sequence += block
                owner += [number] * len(block)
                number += 1
            else:
                sequence.append(item)
                owner.append(-1)
    return sequence, owner


def odd_runs(sequence, owner):
    """Blocks whose last group closes an odd run of context slots before a bypass run over 16."""
    odd = set()
    slots = 0
    last_owner = -1
    bypass = 0
    for item, block in zip(sequence, owner):
        if not isinstance(item, Bin):
            slots, bypass = 0, 0
            continue
        if item.kind == BYPASS:
            bypass += 1
            if bypass == 17 and slots % 2:
                odd.add(last_owner)
            if bypass == 17:
                slots = 0
            continue
        if bypass > 16:
            slots = 0
        bypass = 0
        slots += 1
        last_owner = block
    return odd


def longest_full_run(beats):
    """Longest run of consecutive beats with two context-coded bins."""
    best = current = 0
    for beat in beats:
        if beat.context_bins() == 2:
            current += 1
            best = max(best, current)
        else:
            current = 0
    return best


# ============================================================================
# Pictures and slices
# ============================================================================

def random_slice_starts(rng, picture, sync, count):
    """Slice starts in tile scan: whole tiles, and with entropy sync a mid-row slice ends in its row."""
    order = picture.order
    tiles = len(picture.tile_bounds)
    if tiles > 1:
        candidates = [index for index, place in enumerate(order)
                      if place == (picture.tile_bounds[picture.tile_of[place]][0],
                                   picture.tile_bounds[picture.tile_of[place]][2])]
    else:
        candidates = list(range(len(order)))
    starts = sorted(set([0] + rng.sample(candidates[1:], min(count - 1, len(candidates) - 1))))
    if sync:
        row_starts = [index for index, (column, row) in enumerate(order)
                      if column == picture.tile_bounds[picture.tile_of[(column, row)]][0]]
        for start in list(starts):
            if start in row_starts:
                continue
            following = [index for index in row_starts if index > start]
            if following and not any(start < other <= following[0] for other in starts):
                starts.append(following[0])
        starts = sorted(set(starts))
    return starts


def random_picture(writer, rng, picture, planner, config, slices=2, slice_types=None):
    starts = random_slice_starts(rng, picture, config.entropy_sync, slices)
    specs = []
    for number, start in enumerate(starts):
        slice_type = None if slice_types is None else slice_types[number % len(slice_types)]
        specs.append(SliceSpec(start, slice_level(config, rng, slice_type)))
    writer.picture(picture, specs, planner)
    return specs


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    # Four CTUs in two rows with entropy sync, so that the run meets CTU
    # boundaries, a row change, a save and a restore.
    flips = set()
    for _ in range(4):
        rng = random.Random(1)
        writer = StreamWriter()
        planner = DensePlanner(rng, flips=flips)
        config = SliceConfig(slice_type=rec.SLICE_I, slice_qp=30, max_depth_intra=0, entropy_sync=1)
        writer.picture(Picture(128, 128), [SliceSpec(0, config)], planner)
        odd = odd_runs(*sequence_with_blocks(writer.streams))
        if not odd:
            break
        flips ^= odd
    else:
        raise RuntimeError("workload runs could not be made even")
    return writer.streams


# ============================================================================
# Workload, second phase: 4x4 blocks
# ============================================================================

def small_level(rng):
    """A level of a dense 4x4 block: mostly small, now and then up to 200."""
    roll = rng.random()
    if roll < 0.2:
        return 0
    if roll < 0.55:
        return random_sign(rng, 1)
    if roll < 0.75:
        return random_sign(rng, 2)
    if roll < 0.93:
        return random_sign(rng, rng.randint(3, 10))
    return random_sign(rng, rng.randint(11, 200))


def small_block(rng):
    block = [[small_level(rng) for _ in range(4)] for _ in range(4)]
    block[rng.randrange(4)][rng.randrange(4)] = random_sign(rng, rng.randint(1, 3))
    return block


class SmallBlockPlanner:
    """CTUs of 64 CUs of 8x8, each coding four luma and two chroma 4x4 blocks.

    In an I slice the CUs are intra NxN, in a P slice they have two PUs and
    their transform trees split by inference. Each block draws its transform
    skip flag."""

    def __init__(self, rng):
        self.rng = rng

    def __call__(self, context):
        rng = self.rng
        intra = context.config.slice_type == rec.SLICE_I
        cus = []
        for index in range(64):
            x = sum(((index >> (2 * bit)) & 1) << bit for bit in range(3)) * 8
            y = sum(((index >> (2 * bit + 1)) & 1) << bit for bit in range(3)) * 8
            leaves = [TreeNode(2, luma=small_block(rng), transform_skip=(rng.getrandbits(1), 0, 0)) for _ in range(4)]
            tree = TreeNode(3, children=leaves, chroma=(small_block(rng), small_block(rng)),
                            transform_skip=(0, rng.getrandbits(1), rng.getrandbits(1)))
            if intra:
                cu = CuPlan(x, y, 3, "intra", part_mode=rec.PART_NxN, luma_modes=[rng.randrange(35) for _ in range(4)],
                            chroma_mode=rng.randrange(5), tree=tree)
            else:
                pus = [PuPlan(merge_flag=0, mvd_l0=(rng.randint(-9, 9), rng.randint(-9, 9))) for _ in range(2)]
                cu = CuPlan(x, y, 3, "inter", part_mode=rng.choice((rec.PART_2NxN, rec.PART_Nx2N)), pus=pus, tree=tree)
            cus.append(cu)
        return CtuPlan(cus)


SMALL_CONFIG = SliceConfig(slice_type=rec.SLICE_I, slice_qp=22, sign_data_hiding=1, transform_skip_enabled=1,
                           entropy_sync=1, max_depth_inter=0, max_depth_intra=0)
SMALL_SEED = 23


def case_workload_small():
    """An intra and an inter picture of four CTUs in two rows, each one slice."""
    writer = StreamWriter()
    planner = SmallBlockPlanner(random.Random(SMALL_SEED))
    picture = Picture(128, 128)
    writer.picture(picture, [SliceSpec(0, SMALL_CONFIG)], planner)
    writer.picture(picture, [SliceSpec(0, replace(SMALL_CONFIG, slice_type=rec.SLICE_P))], planner)
    return writer.streams


def case_random(seed, pictures):
    rng = random.Random(seed)
    writer = StreamWriter(rng, junk_fields=True)
    planner = RandomPlanner(rng)
    for width, height, tile_columns, slice_types in pictures:
        picture = Picture(width, height, tile_columns)
        config = random_config(rng, entropy_sync=rng.getrandbits(1))
        random_picture(writer, rng, picture, planner, config, slices=rng.randint(1, 3), slice_types=slice_types)
    return writer.streams


# ============================================================================
# Chroma coded block flags
# ============================================================================

CHROMA_CONFIG = SliceConfig(slice_type=rec.SLICE_P, slice_qp=31, sign_data_hiding=1, max_merge_cand_minus1=2,
                            max_depth_inter=1, max_depth_intra=1)
CHROMA_PICTURE = (256, 64)
CB = 1
CR = 2


def sparse_block(rng, size):
    block = zero_block(size)
    for _ in range(rng.randint(1, 3)):
        block[rng.randrange(size)][rng.randrange(size)] = random_sign(rng, rng.randint(1, 5))
    return block


def chroma_tree(rng, log2, components, luma_leaves, chroma_leaves=(3,)):
    """Node of four leaves of half its size, with luma levels in luma_leaves and
    chroma levels of the components in chroma_leaves. Leaves of 4x4 share the
    node's chroma blocks, which are coded with the fourth."""
    half = log2 - 1
    children = [TreeNode(half, luma=sparse_block(rng, 1 << half) if index in luma_leaves else zero_block(1 << half))
                for index in range(4)]
    if half == 2:
        chroma = tuple(sparse_block(rng, 4) if components & (1 << c) else zero_block(4) for c in range(2))
        return TreeNode(log2, children=children, chroma=chroma)
    size = 1 << (half - 1)
    for index, child in enumerate(children):
        child.chroma = tuple(sparse_block(rng, size) if index in chroma_leaves and components & (1 << c)
                             else zero_block(size) for c in range(2))
    return TreeNode(log2, children=children)


class ChromaFlagPlanner:
    """CUs whose chroma flags are coded at nodes above the blocks that carry the data.

    Each CU splits its transform tree once. CTU 0 holds 32x32 CUs whose last
    16x16 block alone has Cb or Cr levels, CTU 1 8x8 CUs of four 4x4 luma
    blocks and other 32x32 cases, CTU 2 and 3 64x64 CUs whose last 32x32 block
    alone has chroma levels. Inter CUs become intra in I slices."""

    def __init__(self, rng):
        self.rng = rng
        self.count = 0

    def __call__(self, context):
        ctu = self.count
        self.count += 1
        self.intra_only = context.config.slice_type == rec.SLICE_I
        if ctu % 4 == 0:
            kinds = [("inter", CB, (0,)), ("inter", CR, ()), ("intra", CB, (1,)), ("intra", CR, ())]
            return CtuPlan([self.unit((index & 1) * 32, (index >> 1) * 32, 5, *kind)
                            for index, kind in enumerate(kinds)])
        if ctu % 4 == 1:
            small = [("inter", CB, (0,)), ("inter", CR, (2,)), ("intra", CB, (3,)), ("intra", CR, ()),
                     ("inter", CB | CR, ()), ("intra", CB | CR, (0, 1))]
            cus = []
            for index in range(16):
                x = (index & 1) * 8 + (index >> 2 & 1) * 16
                y = (index >> 1 & 1) * 8 + (index >> 3 & 1) * 16
                cus.append(self.unit(x, y, 3, *small[index % len(small)]))
            cus.append(self.unit(32, 0, 5, "inter", CB | CR, (3,), (0,)))
            cus.append(self.unit(0, 32, 5, "intra", CB | CR, (), (2,)))
            cus.append(self.unit(32, 32, 5, "inter", CB, ()))
            return CtuPlan(cus)
        kind = "inter" if ctu % 4 == 2 else "intra"
        return CtuPlan([self.unit(0, 0, 6, kind, CB if kind == "inter" else CR, (1,))])

    def unit(self, x, y, log2, mode, components, luma_leaves, chroma_leaves=(3,)):
        rng = self.rng
        tree = chroma_tree(rng, log2, components, luma_leaves, chroma_leaves)
        if mode == "intra" or self.intra_only:
            part_mode = rec.PART_NxN if log2 == 3 else rec.PART_2Nx2N
            modes = [rng.randrange(35) for _ in range(4 if log2 == 3 else 1)]
            return CuPlan(x, y, log2, "intra", part_mode=part_mode, luma_modes=modes,
                          chroma_mode=rng.randrange(5), tree=tree)
        pu = PuPlan(merge_flag=0, ref_idx_l0=0, mvd_l0=(rng.randint(-9, 9), rng.randint(-9, 9)))
        return CuPlan(x, y, log2, "inter", pus=[pu], tree=tree)


def with_chroma_flags(streams):
    """The streams followed by a picture of ChromaFlagPlanner CUs."""
    writer = StreamWriter(random.Random(13), junk_fields=True)
    writer.picture(Picture(*CHROMA_PICTURE), [SliceSpec(0, CHROMA_CONFIG)], ChromaFlagPlanner(random.Random(14)))
    streams.records += writer.streams.records
    streams.coefficients += writer.streams.coefficients
    return streams


def case_reset_a():
    rng = random.Random(41)
    writer = StreamWriter(rng)
    planner = RandomPlanner(rng, block_styles=(("zero", 2), ("sparse", 3), ("mixed", 1)))
    config = random_config(rng, slice_type=rec.SLICE_P, entropy_sync=1)
    writer.picture(Picture(192, 128), [SliceSpec(0, config)], planner)
    return writer.streams


def case_reset_b():
    rng = random.Random(42)
    writer = StreamWriter(rng)
    planner = RandomPlanner(rng)
    config = random_config(rng, slice_type=rec.SLICE_B, entropy_sync=1)
    picture = Picture(128, 128)
    writer.picture(picture, [SliceSpec(0, config), SliceSpec(3, slice_level(config, rng, rec.SLICE_I))], planner)
    return writer.streams


class WorstRecordPlanner:
    """64 CUs of 8x8: intra NxN, or inter with two PUs and four 4x4 blocks."""

    def __init__(self, rng, kinds):
        self.rng = rng
        self.kinds = list(kinds)

    def __call__(self, context):
        kind = self.kinds.pop(0)
        rng = self.rng
        cus = []
        for index in range(64):
            x = sum(((index >> (2 * bit)) & 1) << bit for bit in range(3)) * 8
            y = sum(((index >> (2 * bit + 1)) & 1) << bit for bit in range(3)) * 8
            leaves = [TreeNode(2, luma=zero_block(4)) for _ in range(4)]
            leaves[index & 3].luma[rng.randrange(4)][rng.randrange(4)] = random_sign(rng, rng.randint(1, 3))
            tree = TreeNode(3, children=leaves, chroma=(zero_block(4), zero_block(4)))
            if kind == "intra":
                cu = CuPlan(x, y, 3, "intra", part_mode=rec.PART_NxN,
                            luma_modes=[rng.randrange(35) for _ in range(4)], chroma_mode=rng.randrange(5), tree=tree)
            else:
                pus = [PuPlan(merge_flag=0, mvd_l0=(rng.randint(-9, 9), rng.randint(-9, 9))) for _ in range(2)]
                cu = CuPlan(x, y, 3, "inter", part_mode=rng.choice((rec.PART_2NxN, rec.PART_Nx2N)),
                            pus=pus, tree=tree)
            cus.append(cu)
        saos = tuple(SaoPlan(1, (1, 2, 3, 4), (0, 1, 0, 1), 7, 0) for _ in range(3))
        return CtuPlan(cus, 0, 0, saos)


def case_worst_records():
    rng = random.Random(5)
    writer = StreamWriter(rng)
    config = SliceConfig(slice_type=rec.SLICE_P, slice_qp=33, sao_luma=1, sao_chroma=1, max_depth_inter=0,
                         max_depth_intra=1, cu_qp_delta_enabled=1, diff_cu_qp_delta_depth=3)
    planner = WorstRecordPlanner(rng, ["inter", "intra", "inter", "intra"])
    writer.picture(Picture(256, 64, tile_columns=(2,)), [SliceSpec(0, config)], planner)
    return writer.streams


class SkipPlanner:
    """All-skip CTUs at the listed tile-scan places, random ones elsewhere."""

    def __init__(self, rng, skipped):
        self.random = RandomPlanner(rng, skip=0.1)
        self.skipped = skipped
        self.count = 0

    def __call__(self, context):
        index = self.count
        self.count += 1
        if index in self.skipped:
            return CtuPlan([CuPlan(0, 0, 6, "skip", merge_idx=index % 2)])
        return self.random(context)


def case_all_skip():
    rng = random.Random(6)
    writer = StreamWriter(rng)
    config = random_config(rng, slice_type=rec.SLICE_P, entropy_sync=0, sao_luma=0, sao_chroma=0)
    writer.picture(Picture(256, 64), [SliceSpec(0, config)], SkipPlanner(rng, {1, 3}))

    # Two rows of 65 CTUs without residual, so that the CTUs of the second row
    # find the words of every line-store address bit, column 64 included. The
    # second slice starts in the second row at column 35.
    wide = random_config(rng, slice_type=rec.SLICE_P, entropy_sync=0)
    planner = RandomPlanner(rng, block_styles=(("zero", 1),), split=(0.6, 0.4, 0.3), skip=0.4)
    writer.picture(Picture(65 * 64, 128), [SliceSpec(0, slice_level(wide, rng, rec.SLICE_P)),
                                          SliceSpec(100, slice_level(wide, rng, rec.SLICE_B))], planner)
    return writer.streams


class ListPlanner:
    def __init__(self, planners):
        self.planners = list(planners)

    def __call__(self, context):
        return self.planners.pop(0)(context)


def case_slices():
    rng = random.Random(7)
    writer = StreamWriter(rng)
    base = random_config(rng, slice_type=rec.SLICE_P, entropy_sync=0, sign_data_hiding=0)
    dense = DensePlanner(rng, dense_blocks=1)
    sparse = RandomPlanner(rng, block_styles=(("zero", 2), ("sparse", 2)))
    specs = [SliceSpec(0, slice_level(base, rng, rec.SLICE_P)),
             SliceSpec(1, slice_level(base, rng, rec.SLICE_I)),
             SliceSpec(2, slice_level(base, rng, rec.SLICE_B)),
             SliceSpec(3, slice_level(base, rng, rec.SLICE_P))]
    specs[1].config.slice_qp = 45
    specs[2].config.slice_qp = 12
    specs[2].config.cabac_init_flag = 1
    writer.picture(Picture(256, 64), specs, ListPlanner([dense, sparse, sparse, sparse]))
    for hiding in (1, 0):
        config = random_config(rng, slice_type=rec.SLICE_I, entropy_sync=0, sign_data_hiding=hiding)
        mixed = RandomPlanner(rng, block_styles=(("zero", 1), ("sparse", 1), ("mixed", 1)))
        writer.picture(Picture(64, 64), [SliceSpec(0, config)], mixed)
    return writer.streams


def case_wavefront():
    rng = random.Random(8)
    writer = StreamWriter(rng)
    planner = RandomPlanner(rng, block_styles=(("zero", 5), ("sparse", 2)), escape=0.0, split=(0.6, 0.4, 0.3))
    base = random_config(rng, slice_type=rec.SLICE_P, entropy_sync=1, sao_luma=1, sao_chroma=1)

    # 4x4 without tiles: slices start at columns 0, 2, 0, 1, 3 and 0; the one at column 1
    # saves, and the slice record of the next row's slice clears that snapshot
    picture = Picture(256, 256)
    starts = [(0, rec.SLICE_P), (6, rec.SLICE_I), (8, rec.SLICE_B), (9, rec.SLICE_P), (11, rec.SLICE_B),
              (12, rec.SLICE_P)]
    writer.picture(picture, [SliceSpec(start, slice_level(base, rng, kind)) for start, kind in starts], planner)

    # 3x3 with tiles of 2 and 1 columns and 2 and 1 rows; a second slice from the third tile
    picture = Picture(192, 192, tile_columns=(2,), tile_rows=(2,))
    third_tile = picture.order.index((0, 2))
    writer.picture(picture, [SliceSpec(0, slice_level(base, rng, rec.SLICE_B)),
                             SliceSpec(third_tile, slice_level(base, rng, rec.SLICE_P))], planner)

    # 4x3 without SAO, whose row edges are those of edge_patterns
    writer.picture(Picture(*EDGE_PICTURE), [SliceSpec(0, EDGE_CONFIG)], WavefrontEdgePlanner(random.Random(edge_seed())))
    return writer.streams


# ============================================================================
# Wavefront row edges
# ============================================================================

EDGE_CONFIG = SliceConfig(slice_type=rec.SLICE_P, slice_qp=29, entropy_sync=1, amp_enabled=1, max_merge_cand_minus1=4,
                          num_ref_idx_l0_minus1=1, max_depth_inter=1, max_depth_intra=1)
EDGE_PICTURE = (256, 192)
EDGE_PATTERNS = {"save after slot 0", "save after slot 1", "row end in one beat", "row end across beats"}


class WavefrontEdgePlanner:
    """Random CTUs, but in P and B slices the saving CTU of a row ends in a
    skipped CU with merge_idx 0, and the last CTU of a row ends in a CU whose
    last bins are bypass bins: one escape level at DC in even rows, the
    longest merge_idx in odd rows."""

    def __init__(self, rng):
        self.random = RandomPlanner(rng, block_styles=(("zero", 3), ("sparse", 2)), escape=0.0,
                                    split=(0.6, 0.4, 0.3))

    def __call__(self, context):
        plan = self.random(context)
        if context.config.slice_type == rec.SLICE_I:
            return plan
        picture = context.picture
        first, end, _, _ = picture.tile_bounds[picture.tile_of[(context.column, context.row)]]
        last = plan.cus[-1]
        if context.column == first + 1:
            plan.cus[-1] = CuPlan(last.x, last.y, last.log2, "skip", merge_idx=0)
        elif context.column == end - 1 and context.row % 2:
            plan.cus[-1] = CuPlan(last.x, last.y, last.log2, "skip", merge_idx=context.config.max_merge_cand_minus1)
        elif context.column == end - 1:
            plan.cus[-1] = escape_tail(last)
        return plan


def escape_tail(last):
    """Intra CU in the place of last whose only level is 32767 at DC of its last luma block."""
    log2 = min(last.log2, 5)
    luma = zero_block(1 << log2)
    luma[0][0] = MAX_LEVEL
    chroma_size = 1 << max(log2 - 1, 2)
    node = TreeNode(log2, luma=luma, chroma=(zero_block(chroma_size), zero_block(chroma_size)))
    if last.log2 == 6:
        empty = [TreeNode(5, luma=zero_block(32), chroma=(zero_block(16), zero_block(16))) for _ in range(3)]
        node = TreeNode(6, children=empty + [node])
    return CuPlan(last.x, last.y, last.log2, "intra", luma_modes=[1], chroma_mode=4, tree=node)


def non_bypass(beat):
    return [item for item in beat if item.kind != BYPASS]


def edge_patterns(packed):
    """Wavefront edges found in packed beats and tokens.

    save after slot k: the beat before a save ends with the merge_idx bin in
    slot k, and the beat after it opens with end_of_slice_segment_flag 0 in
    slot 0 and the next CTU's split_cu_flag in slot 1. Row end in one beat:
    bypass bins, then end_of_slice_segment_flag 0 and end_of_subset_one_bit.
    Row end across beats: end_of_slice_segment_flag 0 in slot 1 after bypass
    bins, end_of_subset_one_bit alone in the next beat."""
    found = set()
    for index, item in enumerate(packed[1:-1], 1):
        before, after = packed[index - 1], packed[index + 1]
        if isinstance(item, Token):
            if item.kind != SAVE or isinstance(before, Token) or isinstance(after, Token):
                continue
            slots, next_slots = non_bypass(before), non_bypass(after)
            if (slots and slots[-1].element == "merge_idx" and slots[-1].kind == CONTEXT and len(next_slots) == 2
                    and after[0].element == "end_of_slice_segment_flag" and after[0].value == 0
                    and next_slots[1].element == "split_cu_flag"):
                found.add(f"save after slot {len(slots) - 1}")
            continue
        slots = non_bypass(item)
        terminates = [slot.element for slot in slots if slot.kind == TERMINATE]
        if item[0].kind == BYPASS and terminates == ["end_of_slice_segment_flag", "end_of_subset_one_bit"]:
            found.add("row end in one beat")
        if (len(slots) == 2 and terminates == ["end_of_slice_segment_flag"] and item[-1] is slots[1]
                and item[-2].kind == BYPASS and not isinstance(after, Token)
                and after[0].element == "end_of_subset_one_bit"):
            found.add("row end across beats")
    return found


def edge_seed():
    """First planner seed whose 4x3 picture holds every edge pattern."""
    for seed in range(100):
        writer = StreamWriter()
        writer.picture(Picture(*EDGE_PICTURE), [SliceSpec(0, EDGE_CONFIG)], WavefrontEdgePlanner(random.Random(seed)))
        result = model.run(writer.streams)
        if edge_patterns(pack_beats(result.sequence)) >= EDGE_PATTERNS:
            return seed
    raise RuntimeError("no seed gives every wavefront edge pattern")


def levels_group(kind, rng=None):
    # escapes of the longest codewords that differ from group to group, so that
    # no window of remainders repeats the bins of the one before
    if kind == "escapes":
        return lambda x, y, gx, gy: rng.randint(24576, MAX_LEVEL)
    if kind == "ones":
        return lambda x, y, gx, gy: 1
    if kind == "twos":
        return lambda x, y, gx, gy: 2
    if kind == "max":
        return lambda x, y, gx, gy: MAX_LEVEL
    return lambda x, y, gx, gy: MIN_LEVEL if (x + y) % 2 else MAX_LEVEL


def sign_groups():
    """Groups of levels 1 and -2 that give every scan position each rank it can have.

    The first kind is nonzero from scan position 0 up to a top position, and
    takes its signs from one bit of each level's rank, so that any two ranks
    differ in sign and in greater1 flag in one of the patterns. The second kind
    is of one sign and leaves zero positions between position 0 and the top
    ones, which take the rank of position 0. The levels slice codes every sign."""
    groups = []
    for bit in range(4):
        for flip in (0, 1):
            for top in range(16):
                levels = [0] * 16
                for n in range(top + 1):
                    levels[n] = -2 if ((top - n) >> bit & 1) ^ flip else 1
                groups.append(levels)
    for level in (-1, 1):
        for above in range(1, 15):
            groups.append([level if n == 0 or n >= 16 - above else 0 for n in range(16)])
    return groups


def rice_threshold_groups():
    """Groups whose levels are 3 << cRiceParam or one more, of either sign.

    Groups are picked greedily from every choice of up to four positions at
    which the parameter rises, until each scan position from 15 down to 1 has
    met all four levels at every parameter from 0 to 3 that it can reach."""
    wanted = {(n, rice, step, negative) for n in range(1, 16) for rice in range(min(4, 16 - n))
              for step in (0, 1) for negative in (0, 1)}
    choices = [set(rises) for count in range(5) for rises in itertools.combinations(range(15, 0, -1), count)]
    groups = []
    while wanted:
        best, best_cover = None, set()
        for rises in choices:
            levels = [0] * 16
            cover = set()
            rice = 0
            for n in range(15, -1, -1):
                step = int(n in rises)
                negative = int((n, rice, step, 1) in wanted)
                magnitude = (3 << rice) + step
                levels[n] = -magnitude if negative else magnitude
                cover.add((n, rice, step, negative))
                rice = min(rice + step, 4)
            cover &= wanted
            if len(cover) > len(best_cover):
                best, best_cover = levels, cover
        groups.append(best)
        wanted -= best_cover
    return groups


def sweep_block(groups):
    """32x32 luma block holding the groups (levels in scan order) in coding order, then zero groups."""
    subblocks = tables.SCAN_ORDER[3][0]
    positions = tables.SCAN_ORDER[2][0]
    if len(groups) > len(subblocks):
        raise ValueError("more groups than a 32x32 block holds")
    block = zero_block(32)
    for index, levels in enumerate(groups):
        xs, ys = subblocks[len(subblocks) - 1 - index]
        for n, level in enumerate(levels):
            x, y = positions[n]
            block[(ys << 2) + y][(xs << 2) + x] = level
    return block


class LevelsPlanner:
    """Intra 64x64 CUs of 32x32 blocks, each block of one group kind or one sweep."""

    def __init__(self, rng, kinds, sweeps=None):
        self.rng = rng
        self.kinds = list(kinds)
        self.sweeps = sweeps or {}

    def __call__(self, context):
        children = []
        for _ in range(4):
            kind = self.kinds.pop(0)
            if kind == "zero":
                children.append(TreeNode(5, luma=zero_block(32), chroma=(zero_block(16), zero_block(16))))
                continue
            if kind in self.sweeps:
                luma = sweep_block(self.sweeps[kind])
                children.append(TreeNode(5, luma=luma, chroma=(zero_block(16), zero_block(16))))
                continue
            log2 = 3 if kind in ("max", "extreme") else 4 if kind == "escapes" else 5
            luma = zero_block(32)
            small = group_block(log2, levels_group(kind, self.rng), self.rng)
            for y, row in enumerate(small):
                luma[y][:len(row)] = row
            children.append(TreeNode(5, luma=luma, chroma=(zero_block(16), zero_block(16))))
        cu = CuPlan(0, 0, 6, "intra", luma_modes=[0], chroma_mode=4, tree=TreeNode(6, children=children))
        return CtuPlan([cu])


def case_levels():
    rng = random.Random(9)
    writer = StreamWriter(rng)
    config = SliceConfig(slice_type=rec.SLICE_I, slice_qp=22, max_depth_intra=0)
    signs = sign_groups()
    sweeps = {"signs 1": signs[:64], "signs 2": signs[64:128], "signs 3": signs[128:],
              "thresholds": rice_threshold_groups()}
    kinds = ["ones", "twos", "max", "extreme", "ones", "zero", "twos", "extreme",
             "signs 1", "signs 2", "signs 3", "thresholds", "escapes", "zero", "zero", "zero"]
    planner = LevelsPlanner(rng, kinds, sweeps)
    writer.picture(Picture(256, 64), [SliceSpec(0, config)], planner)
    return writer.streams


# ============================================================================
# Group beat counts
# ============================================================================

def group_counts(pattern):
    """Bins of a middle group of a 32x32 block of one group kind, with its beats alone and repeated."""
    rng = random.Random(3)
    bank = Bank()
    block = group_block(5, pattern, rng)
    for y in range(32):
        for x in range(32):
            bank.groups[(y >> 2) * 16 + (x >> 2)][((y & 3) << 2) + (x & 3)] = block[y][x]
    request = ResidualRequest(component=0, log2_size=5, group_x=0, group_y=0, last_x=31, last_y=31,
                              scan_idx=0, transform_skip_enabled=0, transform_skip=0, sign_hiding=0, intra=1)
    coder = BlockCoder(request, bank)
    bins = coder.code()
    starts = coder.group_starts
    middle = bins[starts[20]:starts[21]]
    context = sum(1 for item in middle if item.kind != BYPASS)
    alone = beat_count(pack_beats(middle))
    repeated = beat_count(pack_beats(middle * 11)) - beat_count(pack_beats(middle * 10))
    return context, len(middle) - context, alone, repeated


CASE_BUILDERS = {
    "workload": case_workload,
    "random": lambda: with_chroma_flags(case_random(11, [(128, 72, (), None), (136, 64, (2,), (rec.SLICE_B,)),
                                                         (72, 120, (), (rec.SLICE_P, rec.SLICE_B))])),
    "random_stall": lambda: case_random(12, [(72, 64, (), (rec.SLICE_I, rec.SLICE_B)),
                                             (128, 64, (1,), (rec.SLICE_P,))]),
    "reset_a": case_reset_a,
    "reset_b": case_reset_b,
    "worst_records": case_worst_records,
    "all_skip": case_all_skip,
    "slices": case_slices,
    "wavefront": case_wavefront,
    "levels": case_levels,
}


# ============================================================================
# Cases of two phases
# ============================================================================

# The workload plays the dense 32x32 stream and then a stream of 4x4 blocks
# in one run, and the bench holds each phase to its own least beats and holds.
PHASES = {
    "workload": (case_workload, case_workload_small),
}


def joined_phases(builders, revision):
    """Streams of a case of two phases, and the result of each phase run alone."""
    parts = [build() for build in builders]
    streams = model.Streams()
    for part in parts:
        streams.records += part.records
        streams.coefficients += part.coefficients
    return streams, parts, [model.run(part, revision) for part in parts]


def check_phases(name, result, phases):
    """The phases of the joined run give the beats of each phase run alone."""
    first, later = phases
    if result.beats != first.beats + later.beats:
        raise RuntimeError(f"{name}: the joined run's beats differ from those of its phases")
    if result.min_beats != first.min_beats + later.min_beats:
        raise RuntimeError(f"{name}: the joined run's least beats differ from the sum of its phases")


# ============================================================================
# Main
# ============================================================================

def main(names):
    for name in names or CASE_BUILDERS:
        phases = None
        if name in PHASES:
            streams, parts, phases = joined_phases(PHASES[name], "base")
        else:
            streams = CASE_BUILDERS[name]()
        result = model.run(streams)
        if phases:
            check_phases(name, result, phases)
        model.write_case(CASES / name, streams, result, phases)
        print(f"{name:14s} ctus {result.ctus:3d}  records {len(streams.records):5d}  "
              f"beats {len(result.beats):6d}  least {result.min_beats:6d}  context bins {result.context_bins:6d}")
        if len(result.beats) != result.min_beats:
            raise RuntimeError(f"{name}: greedy beats differ from the least count")
        if name == "workload":
            print(f"{'':14s} longest run of beats with two context-coded bins: {longest_full_run(result.beats)}")
            print(f"{'':14s} holds {result.holds}, {result.hold_cycles} cycles allowed for them")
        if phases:
            for number, phase in enumerate(phases, 1):
                print(f"{'':14s} phase {number}: ctus {phase.ctus:3d}  beats {len(phase.beats):6d}  "
                      f"least {phase.min_beats:6d}  holds {phase.holds}, {phase.hold_cycles} cycles allowed for them")
        if name == "levels":
            for kind in ("ones", "twos", "max", "extreme"):
                context, bypass, alone, repeated = group_counts(levels_group(kind))
                print(f"{'':14s} {kind:8s} group: {context:3d} context-coded, {bypass:4d} bypass, "
                      f"{alone:3d} beats alone, {repeated:3d} in a run of such groups")


if __name__ == "__main__":
    main(sys.argv[1:])
